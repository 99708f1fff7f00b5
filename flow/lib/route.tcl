source flow/lib/common.tcl
source flow/lib/fill.tcl
source flow/$level/route.tcl
open_stage 5_1_grt

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set violations [detailed_route_num_drvs]

insert_fillers

# violations that the router leaves are judged at sign-off and counted here
set handle [open $build/reports/5_2_route.rpt w]
puts $handle "stage 5_2_route"
puts $handle "router violations $violations after iteration $route(end_iteration)"
close $handle
puts "router violations $violations"
write_stage 5_2_route
