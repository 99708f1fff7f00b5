source flow/lib/common.tcl
open_stage 5_1_grt

# fillers go in first, so that the router sees every cell in place
filler_placement $tech(fill)
global_connect
check_placement -verbose

detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex $flow(signal_layers) 0] \
    -top_routing_layer [lindex $flow(signal_layers) 1] \
    -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations $violations"

write_stage 5_2_route
if {$violations > 0} {
    error "$violations routing violations remain, see $build/reports/5_2_route_drc.rpt"
}
