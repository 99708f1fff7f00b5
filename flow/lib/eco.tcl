source flow/lib/common.tcl
source flow/lib/fill.tcl
source flow/$level/route.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
source flow/$level/eco.tcl
open_stage $from

# timing on the routed wires, extracted as at the final stage. extraction
# drops the router's patches and so breaks nets, so it runs in a session of
# its own.
set spef $build/${stage}_routed.spef
exec env LEVEL=$level STAGE=$from SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl \
    >& $build/logs/${stage}_extract.log
read_spef $spef
reread_constraints
read_spef $spef
report_stage ${stage}_routed

# cells and nets as routed, to find the nets that the repairs touch. the
# resizer keeps a net's wire when it moves the net's pins, and a buffer that
# it inserts and removes again leaves the cells as they were.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_state {net} {
    set terms [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
    lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $terms]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets_before [$net getName] [net_state $net]
    }
}

remove_fillers
global_route -start_incremental

# clock sinks far from their driver
# the obstruction-aware tree moved a few buffers off the SRAMs, and their
# farthest flops, up to 80 um away, broke the clock-pin slew limit. such
# flops get a repeater of their own at their centre. placed halfway, the
# repeater landed on the policy table, was legalized 53 um from its flops and
# left them at 80.6 ps. buffers, gates and SRAMs are left alone: a repeater
# ahead of a subtree moved 959 endpoints into hold violation.
if {[info exists eco(clock_reach)]} {
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($eco(clock_reach) * $micron)}]
    set repeaters 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getBBox]
            }
        }
        if {$driver eq ""} continue
        set far {}
        set sum_x 0
        set sum_y 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            set register 0
            foreach pattern $eco(clock_sinks) {
                if {[string match $pattern $master]} {
                    set register 1
                }
            }
            if {!$register} continue
            set box [[$term getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - [$driver xMin]) + abs($y - [$driver yMin]) > $reach} {
                lappend far [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "name == [[$term getMTerm] getName]"]
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {[llength $far] == 0} continue
        set location [list [expr {$sum_x / [llength $far] / double($micron)}] [expr {$sum_y / [llength $far] / double($micron)}]]
        insert_buffer -buffer_cell $eco(clock_buffer) -net [get_nets [$net getName]] -load_pins $far \
            -location $location -buffer_name clock_reach_$repeaters -net_name clock_reach_net_$repeaters
        puts "eco: clock repeater on [$net getName] for [llength $far] sinks"
        incr repeaters
    }
    puts "eco: $repeaters clock repeaters"
}

# macro clock delays
# a macro whose inputs come from the ports gets its clock later by a chain of
# delay buffers at its clock pin, where its outputs have the slack
if {[info exists eco(clock_delays)]} {
    set micron [$block getDbUnitsPerMicron]
    set delays 0
    foreach {pin count} $eco(clock_delays) {
        set term [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$term getAvgXY] found x y
        for {set k 0} {$k < $count} {incr k} {
            set name eco_clock_delay_[incr delays]
            insert_buffer -buffer_cell $eco(delay_buffer) -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        }
    }
    puts "eco: $delays clock delay buffers"
}

# clock drivers
# a clock buffer whose loads miss the clock-pin slew limit is replaced by a
# stronger one of the same footprint class
if {[info exists eco(clock_cells)]} {
    foreach {name master} $eco(clock_cells) {
        replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
    }
}

# hold buffers are barred from the slew and setup repairs, which used one as
# a 56 um repeater
if {![info exists eco(repair)] || $eco(repair)} {
    if {![info exists eco(repair_design)] || $eco(repair_design)} {
        repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
    }
    set setup_options [expr {[info exists eco(setup_options)] ? $eco(setup_options) : {}}]
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 {*}$setup_options
    unset_dont_use [get_lib_cells $tech(hold_buffers)]
    repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $eco(setup_margin)
}

# only new and changed cells move
set frozen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend frozen $inst
    }
}
detailed_placement
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}

# wires of every net that changed its pins or has a pin on a new, moved or
# resized cell are routed again
set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "eco: [dict size $touched] nets touched, $removed routed nets cleared"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${stage}_congestion.rpt
write_db $build/${stage}_guided.odb

# detailed routing runs in sessions of their own (flow/lib/eco_route.tcl).
# each attempt that stops with DRT-1231 adds its pins, whose nets are then
# cleared too; the last attempt clears every wire and keeps the guides.
set clear_pins [expr {[info exists eco(clear_pins)] ? $eco(clear_pins) : {}}]
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $build/logs/${stage}_route_$attempt.log
    set clear_all [expr {$attempt == $attempts}]
    set failed [catch {exec env LEVEL=$level ECO_TO=$stage ECO_CLEAR_PINS=$clear_pins ECO_CLEAR_ALL=$clear_all \
        openroad -no_init -exit flow/lib/eco_route.tcl >& $log} message]
    if {!$failed} break
    set handle [open $log]
    set text [read $handle]
    close $handle
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $found] == 0} {
        error "eco: detailed route attempt $attempt failed without DRT-1231, see $log"
    }
    foreach {match pin} $found {
        lappend clear_pins $pin
    }
    puts "eco: attempt $attempt stopped with DRT-1231 at [lmap {m p} $found {set p}]"
}
if {$failed} {
    error "eco: detailed route failed in $attempts attempts, see $log"
}
file delete $build/${stage}_guided.odb

set handle [open $build/reports/$stage.rpt w]
puts $handle "stage $stage"
puts $handle "nets touched [dict size $touched], routed nets cleared $removed"
puts $handle "detailed route attempts $attempt, pins whose nets were cleared for access: [llength $clear_pins]"
set route_report [open $build/reports/${stage}_route.rpt]
puts -nonewline $handle [read $route_report]
close $route_report
close $handle
