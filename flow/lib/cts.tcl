source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/hold.tcl
source flow/$level/clock.tcl
open_stage 3_place 0

set detached [detach_macro_clock_pins $clock(macro_masters) $clock(macro_pin)]
set detached_blocks {}
if {[info exists clock(block_masters)]} {
    set detached_blocks [detach_macro_clock_pins $clock(block_masters) $clock(macro_pin)]
}

# tree on M4 to M6, estimated with the set-up's M5 clock wire
# buffers that land on an SRAM are moved off it by the builder itself. left
# to legalisation, the leaf of the cfg_rdata registers under the policy
# table stood 70 um from them (110 ps of slew at TT).
clock_tree_synthesis -root_buf $tech(clock_root_buffer) -buf_list $tech(clock_buffers) \
    {*}$clock(tree_options)
attach_macro_clock_pins $detached $clock(port) $clock(macro_leaf_sinks)
attach_block_clock_pins $detached_blocks $clock(port) $tech(clock_root_buffer)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port budgets count from the mean clock arrival once the tree exists
set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement
if {[file exists flow/$level/tree.tcl]} {
    source flow/$level/tree.tcl
}
report_stage 4_cts_tree

# hold buffers are barred until this point
unset_dont_use [get_lib_cells $tech(hold_buffers)]
repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
pad_named_hold_endpoints $flow(setup_margin,cts)
repair_timing -hold -hold_margin $flow(hold_margin) -setup_margin $flow(setup_margin,cts)
repair_timing -setup -setup_margin $flow(setup_margin,cts) -repair_tns 100
detailed_placement
check_placement -verbose
check_blocks
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints

report_stage 4_cts
write_stage 4_cts
