source flow/lib/common.tcl
source flow/lib/blocks.tcl
source flow/lib/scan.tcl
source flow/lib/scan_blocks.tcl
read_block_scan_lengths
load_level_stage 2_floorplan
if {[file exists flow/$level/keepout.tcl]} {
    source flow/$level/keepout.tcl
}
if {[file exists flow/$level/datapath.tcl]} {
    source flow/$level/datapath.tcl
}

# placement is timing-driven only. the lanes' pin edges hold about 800 and
# 710 pins on 77 um, and the routability loop, which can only inflate cells,
# diverged there (HPWL up tenfold after 30 minutes), so congestion is judged
# at global route.
remove_buffers
global_placement -timing_driven -density $flow(place_density) -pad_left 1 -pad_right 1
dict for {clock chains} $flow(scan_clocks) {
    stitch_chain_heads $clock $chains $flow(sync_first_stages)
}
buffer_ports -inputs -outputs -buffer_cell $tech(buffer)

# repeaters may stand in the channels and the spine, logic may not
if {[info exists datapath_cells]} {
    foreach inst $datapath_cells {
        $inst setPlacementStatus PLACED
    }
}
if {[info exists keepouts]} {
    foreach keepout $keepouts {
        odb::dbBlockage_destroy $keepout
    }
}
estimate_parasitics -placement
check_constraints
report_stage 3_place_global

repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
repair_timing -setup -setup_margin $flow(setup_margin,place) -repair_tns 100
detailed_placement

# one repair and legalization left up to 40 ps on the output skid's select
# tree. a second pass on the legal placement recovers it by sizing and Vt.
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin,place) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_blocks $flow(macro_halo)
global_connect
check_supply_pins
estimate_parasitics -placement

report_stage 3_place
write_stage 3_place
write_def $build/3_place.def
