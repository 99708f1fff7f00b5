set flow(design) sid_engine
set flow(threads) 10
set flow(period_ps) 1000
set flow(sdc) constraints/sid_engine/flow.sdc
set flow(vts) {LVT SLVT}
set flow(layers) $tech(layers,sid_engine)
set flow(signal_layers) {M2 M7}
set flow(clock_layers) {M4 M7}
set flow(layer_rc) flow/sid_engine/layer_rc.tcl

# lanes, by their views of the placed lane
set flow(blocks) {sid_lane}
set flow(block_views) build/sid_lane/abstract
set flow(macro_halo) 1.08
set flow(block_spacing) $flow(macro_halo)
set flow(blocks_on_grid) 1
set tech(macro_lefs) [list $flow(block_views)/sid_lane.lef]
set tech(macro_libs) [list $flow(block_views)/sid_lane_SS.lib]

# the reset synchronizers' first two stages stay off the scan chains
set flow(unscanned_flops) {*u_core_reset.hold* *u_apb_reset.hold*}

# chains 0 to 14 carry the lanes and the top's clk flops, chain 15 the apb_pclk flops
set flow(scan_chains) 16
set flow(scan_clocks) {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} apb_pclk {15}}
set flow(sync_first_stages) {*_sync.stage[0]* *retime[0]*}

# placement is timing-driven only. the lanes' pin edges hold about 800 and
# 710 pins on 77 um, and the routability loop, which can only inflate cells,
# diverged there (HPWL up tenfold after 30 minutes), so congestion is judged
# at global route.
set flow(place_density) 0.60
set flow(place_options) {}
# one repair and legalization left up to 40 ps on the output skid's select
# tree. a second pass on the legal placement recovers it by sizing and Vt.
set flow(place_repair_passes) 2
# setup margins of the stages are derived in the plan. hold fell by about
# 30 ps from global route to the routed top, on the header inputs.
set flow(setup_margin,place) 95
set flow(setup_margin,cts) 35
set flow(hold_margin) 30

# the hold repair stopped on the header inputs into the spare entry
# (RSZ-0064, one buffer inserted) and left them at -81.2 ps. the window of
# those paths is about 60 ps at the worst bit, between the header budget
# and the derated clock of the port reference. where it did insert, its
# delay cell sat on the wire that the header register shares, which added
# 142 ps to that register's setup path. the spare entry's inputs therefore
# get the smallest delay cell on a branch of their own, one a pass, ahead
# of the hold repair of the tree and global route stages. the header
# register itself then needed up to 83 ps more, with 93 ps of setup over its
# margin (head_data[25] after the tree), and the repair's delay cell does not
# fit there (RSZ-0064 left 637 of its bits short by up to 101.4 ps), so it is
# padded the same way.
set flow(hold_pads) {u_ingress.spare_q*/D head_data*/D}
set flow(hold_pad_cell) HB1xp67_ASAP7_75t_L
