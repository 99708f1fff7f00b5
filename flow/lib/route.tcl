source flow/lib/common.tcl
open_stage 5_1_grt

# fillers go in first, so that the router sees every cell in place. each Vt
# has its own implant, so every flavour in use needs its own fillers.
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

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations $violations"

write_stage 5_2_route
if {$violations > 0} {
    error "$violations routing violations remain, see $build/reports/5_2_route_drc.rpt"
}
