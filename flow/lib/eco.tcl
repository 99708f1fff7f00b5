source flow/lib/common.tcl
source flow/$level/route.tcl
source flow/$level/eco.tcl
open_stage 5_2_route

# timing on the routed wires, extracted as at the final stage
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
read_spef $build/5_3_eco_routed.spef
reread_constraints
read_spef $build/5_3_eco_routed.spef
report_stage 5_3_eco_routed

# cells as routed, to find the nets that the repairs touch
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
unset_dont_use [get_lib_cells $tech(hold_buffers)]
global_route -start_incremental
repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $eco(setup_margin)

# only new and changed cells move
set frozen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend frozen $inst
    }
}
detailed_placement
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}

# wires of every net on a new, moved or resized cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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

# fillers as after routing
set fill_cells {}
foreach vt $flow(vts) {
    set suffix [dict get {LVT _L RVT _R SLVT _SL} $vt]
    foreach cell $tech(fill) {
        lappend fill_cells [regsub {_L$} $cell $suffix]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set handle [open $build/reports/5_3_eco.rpt w]
puts $handle "stage 5_3_eco"
puts $handle "nets touched [dict size $touched], routed nets cleared $removed"
puts $handle "router violations $violations after iteration $eco(end_iteration)"
close $handle
puts "router violations $violations"
write_stage 5_3_eco
