source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage 2_floorplan

# ports are buffered once the chains have reached scan_in and scan_out
remove_buffers
global_placement -timing_driven -routability_driven -density $flow(place_density) \
    -pad_left 1 -pad_right 1
stitch_scan_chains $flow(scan_chains)
buffer_ports -inputs -outputs -buffer_cell $tech(buffer)
estimate_parasitics -placement
report_stage 3_place_global

repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
repair_timing -setup -setup_margin $flow(setup_margin,place) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_blocks 0 0
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints

report_stage 3_place
write_stage 3_place
write_def $build/3_place.def
