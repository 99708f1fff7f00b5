# hold is repaired to zero only. with a margin of 5 ps, a hold buffer on the
# fan-out of hdr_data[558] took the policy table's address 84 ps past its
# setup time, since the repair times new wires without their extraction.
# a margin of 15 ps asked for 1,747 hold buffers on the first routed lane.
# the second round starts from the extracted wires of the first and keeps
# 5 ps for the lane's paths in flat timing.
set eco(hold_margin) [expr {$stage eq "5_4_eco" ? 5 : 0}]
set eco(setup_margin) 40
set eco(end_iteration) 10

# flops farther than this from their clock driver get a repeater in the
# first round. a repeater added in the second round is timed without its
# extraction, and its four flops missed hold at FF by 1.5 ps.
if {$stage eq "5_3_eco"} {
    set eco(clock_reach) 40
    set eco(clock_sinks) {SDFH* DFFH*}
}
set eco(clock_buffer) BUFx8_ASAP7_75t_L

# this flop's SI pin had no access point in a router run on the routed lane,
# with or without the round's changes (DRT-1231), so its net is routed again
# in every round
set eco(clear_pins) {u_queue.g_slot\[2\].carrier_q\[288\]$_DFF_P_/SI}

# in the first round two more flops' pins stopped the router at its second
# pass with DRT-1231, each in a run of its own, so the second round clears
# their nets from the start as well
if {$stage eq "5_4_eco"} {
    lappend eco(clear_pins) {u_queue.g_slot\[2\].carrier_q\[51\]$_DFF_P_/D} {u_queue.g_slot\[3\].carrier_q\[131\]$_DFF_P_/D}
}

# the policy table's address, enable and write enable come from hdr_valid,
# and with its clock 150 ps ahead of the registers they missed setup by up to
# 34.8 ps at SS after the first round, while its read data had 111 ps to
# spare and its inputs 54.8 ps of hold at FF. two delay buffers at its clock
# pin move it about 50 ps later.
if {$stage eq "5_4_eco"} {
    set eco(clock_delays) {u_policy_table.u_ram/clk 2}
    set eco(delay_buffer) BUFx4_ASAP7_75t_L
}

# the first round's clock repeater for the flops above the policy table hangs
# 76 um from clkbuf_4_7_0_clk_regs, and the wire left finish_steps[0], 22 um
# from that buffer, at 62.7 ps of clock-pin slew at TT. the buffer is made
# stronger in the second round.
if {$stage eq "5_4_eco"} {
    set eco(clock_cells) {clkbuf_4_7_0_clk_regs BUFx16f_ASAP7_75t_L}
}
