source flow/lib/common.tcl
source flow/lib/blocks.tcl
source flow/lib/scan.tcl

read_cells
read_level_timing
read_verilog $build/1_synth.v
link_design $flow(design)
read_sdc_checked $flow(sdc)
set_flow_options

source flow/$level/floorplan.tcl
set_flow_options
check_blocks $flow(macro_halo)

# scan flops, chains stitched after global placement
puts "scan: [swap_scan_flops scan_en] flops swapped"
set unscanned {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set listed 0
    foreach pattern $flow(unscanned_flops) {
        if {[string match $pattern [$inst getName]]} { set listed 1 }
    }
    if {!$listed} { lappend unscanned [$inst getName] }
}
if {[llength $unscanned]} {
    error "[llength $unscanned] flops have no scan twin: [lrange $unscanned 0 9]"
}

# one tie cell for each load
foreach tie [list $tech(tie_low) $tech(tie_high)] {
    lassign $tie cell pin
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $lib/$cell/$pin
}

# the new flops and ties need their supplies too
global_connect
check_supply_pins
check_constraints 0
report_design_area
report_stage 2_floorplan
write_stage 2_floorplan
