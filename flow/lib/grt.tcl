source flow/lib/common.tcl
source flow/$level/route.tcl
open_stage 4_cts

# with overflow left, the router drops the tree's non-default rules one net
# at a time and repeats every round for each, which kept the top's global
# route going for 45 minutes. the rules go before the first round.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

foreach {layers adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
# a route that keeps overflow is written with its congestion map and judged
# at detailed route
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion -verbose \
    -congestion_report_file $build/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing
report_stage 5_1_grt_routed

# delay cells ahead of the named hold endpoints that the hold repair left
# short, one cell a pass on each, as long as their setup keeps its margin
proc pad_hold_endpoints {patterns hold_margin setup_margin cell passes} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $pattern]
    }
    if {![llength $pins]} {
        error "no pin matches $patterns"
    }
    set inserted 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set added 0
        foreach pin $pins {
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "" || $hold >= $hold_margin || $setup < $setup_margin + 25} continue
            set name holdpad_[incr ::hold_pads]
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
            incr added
        }
        incr inserted $added
        if {!$added} break
    }
    puts "hold padding: $inserted delay cells ahead of [llength $pins] pins"
    return $inserted
}

# repairs move few cells, and only their nets are routed again
if {![info exists route(repair)] || $route(repair)} {
    unset_dont_use [get_lib_cells $tech(hold_buffers)]
    global_route -start_incremental
    repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
    set setup_options [expr {[info exists route(setup_options)] ? $route(setup_options) : {}}]
    repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100 {*}$setup_options
    repair_timing -hold -hold_margin $flow(hold_margin) -setup_margin $route(setup_margin)
    if {[info exists route(hold_pads)]} {
        set hold_pads 0
        pad_hold_endpoints $route(hold_pads) $flow(hold_margin) $route(setup_margin) $route(hold_pad_cell) 8
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt
}
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -global_routing
check_constraints

report_stage 5_1_grt
write_stage 5_1_grt
