# top clock structure: clk and apb_pclk each from their port. the lanes'
# clk pins hang on a branch of their own from the end of the port's wire,
# and flow/sid_engine/tree.tcl delays the registers to the lane pins'
# arrival plus the lanes' own latency. the top has no SRAM of its own.
set clock(port) clk
set clock(macro_masters) ""
set clock(macro_pin) clk
set clock(macro_leaf_sinks) ICG*

# the builder took the lanes' insertion delay as the mean of the latest rise
# and fall in their view (397 ps at SS, more than the latest lane register)
# and delayed the registers to it with 76 buffers, which left the lane pins
# at 580 ps and the registers at 970 ps. the lanes stay off the net while it
# runs.
set clock(block_masters) sid_lane

# builder options
# the builder clusters the clock gates as macros. by default four of them up
# to 309 um apart shared one leaf, so only two neighbouring gates share one.
# the wire from the clk port to the root buffer ran 212 um unbuffered (340 ps
# of slew) and is repeated before the builder balances latencies. the rest
# of the tree is finished in flow/sid_engine/tree.tcl.
set clock(tree_options) {-sink_clustering_enable -macro_clustering_size 2 -macro_clustering_max_diameter 40 -repair_clock_nets}
