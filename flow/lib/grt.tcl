source flow/lib/common.tcl
source flow/lib/hold.tcl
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

# repairs move few cells, and only their nets are routed again
if {![info exists route(repair)] || $route(repair)} {
    unset_dont_use [get_lib_cells $tech(hold_buffers)]
    global_route -start_incremental
    repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
    set setup_options [expr {[info exists route(setup_options)] ? $route(setup_options) : {}}]
    repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100 {*}$setup_options
    pad_named_hold_endpoints $route(setup_margin)
    repair_timing -hold -hold_margin $flow(hold_margin) -setup_margin $route(setup_margin)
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
