source flow/lib/common.tcl
source flow/$level/route.tcl
open_stage 5_1_grt

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set violations [detailed_route_num_drvs]

# fillers go in after routing, as their M1 shapes would stand in the way of
# pin access. each Vt has its own implant, so every flavour in use needs its
# own fillers.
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

# violations that the router leaves are judged at sign-off and counted here
set handle [open $build/reports/5_2_route.rpt w]
puts $handle "stage 5_2_route"
puts $handle "router violations $violations after iteration $route(end_iteration)"
close $handle
puts "router violations $violations"
write_stage 5_2_route
