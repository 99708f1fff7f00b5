source flow/lib/common.tcl
source flow/lib/fill.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
open_stage 5_2_route

# timing on the routed wires, extracted as at the final stage. extraction
# drops the router's patches and so breaks nets, so it runs in a session of
# its own.
set spef $build/5_3_eco_routed.spef
exec env LEVEL=$level STAGE=5_2_route SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl \
    >& $build/logs/5_3_eco_extract.log
read_spef $spef
reread_constraints
read_spef $spef
report_stage 5_3_eco_routed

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
unset_dont_use [get_lib_cells $tech(hold_buffers)]
global_route -start_incremental
if {![info exists eco(repair)] || $eco(repair)} {
    repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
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
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_3_eco_congestion.rpt

detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter $eco(end_iteration) -verbose 1
set violations [detailed_route_num_drvs]

insert_fillers

set handle [open $build/reports/5_3_eco.rpt w]
puts $handle "stage 5_3_eco"
puts $handle "nets touched [dict size $touched], routed nets cleared $removed"
puts $handle "router violations $violations after iteration $eco(end_iteration)"
close $handle
puts "router violations $violations"
write_stage 5_3_eco
