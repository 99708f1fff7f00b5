source flow/lib/common.tcl
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
source flow/$level/flat_eco.tcl
open_stage $from

# the routed wires' extraction, in a session of its own since extraction
# drops the router's patches. a swap keeps the layout, so it serves every pass.
set spef $build/${stage}_routed.spef
exec env LEVEL=$level STAGE=$from SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl \
    >& $build/logs/${stage}_extract.log

# each pass reads the netlist with the swaps so far, chooses swaps at SS and
# takes back at FF those that hold misses. timing after a swap in sta reads
# a few ps better than a fresh read of the changed netlist, so the next pass
# judges them again.
set common [list FLAT_LANE_NETLIST=$lane_netlist FLAT_LANE_SPEF=$lane_spef FLAT_TOP_SPEF=$spef \
    FLAT_THREADS=$flow(threads) FLAT_TARGET=$flow(flat_eco_target) \
    FLAT_HOLD_FLOOR=$flow(flat_eco_hold_floor) FLAT_MAX_SWAPS=$flow(flat_eco_max_swaps)]
set all_swaps {}
for {set pass 1} {$pass <= $flow(flat_eco_passes)} {incr pass} {
    set netlist $build/${stage}_pass$pass.v
    write_verilog $netlist
    set chosen $build/${stage}_pass${pass}_ss.txt
    set kept $build/${stage}_pass$pass.txt
    exec env {*}$common FLAT_TOP_NETLIST=$netlist FLAT_CORNER=SS FLAT_SWAPS_IN= FLAT_SWAPS_OUT=$chosen \
        sta -no_init -no_splash -exit flow/lib/flat_swap.tcl >& $build/logs/${stage}_pass${pass}_ss.log
    exec env {*}$common FLAT_TOP_NETLIST=$netlist FLAT_CORNER=FF FLAT_SWAPS_IN=$chosen FLAT_SWAPS_OUT=$kept \
        sta -no_init -no_splash -exit flow/lib/flat_swap.tcl >& $build/logs/${stage}_pass${pass}_ff.log
    file delete $netlist

    set handle [open $kept]
    set text [string trim [read $handle]]
    close $handle
    set swaps [expr {$text eq "" ? {} : [split $text \n]}]
    foreach line $swaps {
        lassign $line name master
        set cell [get_cells $name]
        if {![llength $cell]} {
            error "flat eco: cell $name not found"
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    lappend all_swaps {*}$swaps
    puts "flat eco: pass $pass, [llength $swaps] cells given a faster flavour"
    if {![llength $swaps]} break
}
set handle [open $build/${stage}_swaps.txt w]
puts -nonewline $handle [join $all_swaps \n]
close $handle
puts "flat eco: [llength $all_swaps] swaps in $pass passes"

write_stage $stage
read_spef $spef
reread_constraints
report_stage $stage
