# the global route stage repairs slew, setup and hold, so the round after
# detailed route repairs hold with a margin and setup by sizing alone. a
# buffer that the setup repair inserted in an earlier round had no estimate
# for its new nets (EST-0027) and was judged on wire load models, and the
# extracted result read -502.4 ps with 1,008.6 ps of slew at its input.
set eco(repair) 1
set eco(repair_design) 0
set eco(setup_options) {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
set eco(hold_margin) 5
# sizing alone took the routed top's worst setup path (the south grant
# copies, -84.0 ps at SS) to +1.3 ps with no margin (sid_engine_eco_clean).
# the margin leaves room for the re-extraction of the nets that the round
# touches. the hold repair and the padding may take setup down to 5 ps.
set eco(setup_margin) 10
set eco(hold_setup_margin) 5
# five router passes left one violation of 768 on the clean routed top
# (768, 42, 22, 2, 1 in sid_engine_eco_clean)
set eco(end_iteration) 6

# the header register and the spare entry missed hold by up to 30.9 ps at SS
# and 25.6 ps at FF on the routed top, with up to 93.6 ps of setup, and the
# repair's delay cell did not fit (RSZ-0064). the header paths at global
# route read too little setup for the padding there (55 ps asked). the APB
# inputs into the APB registers missed hold by up to 17.6 ps at FF, where
# the APB clock's hold uncertainty is 150 ps, and the repair inserted
# nothing. these endpoints get the smallest delay cell, one a pass, until
# their hold has 10 ps, as long as their setup keeps 30 ps.
set eco(hold_pads) {u_ingress.spare_q*/D head_data*/D u_apb.*/D accepted*/D}
set eco(hold_pad_margin) 10
# the padding counts its cells from the extracted slacks. on the routed top
# one delay cell at a header flop cost 22.6 ps of setup at SS and gave about
# 12 ps of hold at FF, the corner that bound once padded (head_data[79]: four
# cells, setup 93.6 to 3.1 ps, hold -30.9 ps at SS to +26.2 ps, in
# sid_engine_eco_pads2). at most six cells an endpoint.
set eco(hold_pad_costs) {23 12 6}

# in_valid into the accepted flag missed hold by 21.6 ps at FF with 78.0 ps
# of setup, through an AND3x1 that took 82 ps at SS; with the padding above,
# the round's repair left it at -29.0 ps (RSZ-0064). a probe on the final top
# of sid_engine_rebuild2 gave the gate AND3x4 (SLVT): setup 131.4 ps, hold
# -34.9 ps, and each delay cell then cost 21.2 ps of setup for 9.3 ps of
# hold, so four cells leave 13.8 ps of hold and 27.6 ps of setup.
set eco(drivers) {accepted*/D AND3x4_ASAP7_75t_SL}

# the south row's grant copies miss setup from grant_q by up to 85.7 ps at SS
# (sid_engine_eco_pads2): about 930 ps of logic and wire from the row's
# grant register, whose clock leaves the capture clock's branch at 131 ps,
# so about 575 ps of each clock path is not common and the derates open 91 ps
# between the late launch and the early capture. sizing alone did not move
# them once extracted. a copy whose outputs have slack gets its clock later
# by delay buffers of about 24 ps at SS, as many as its outputs and its
# input's hold allow with 10 ps kept, at most four.
set eco(skew_registers) {{u_merge.u_*.grant_copy_q*} 10 10 24 4 BUFx4_ASAP7_75t_L}

# the padding crowds the spare entry, and the first router run stopped in
# its third pass with DRT-1231 (no access point) at this flop's SI pin, so
# its net is routed again from the start
set eco(clear_pins) {u_ingress.spare_q\[222\]$_DFF_P_/SI}

# scan enable nets of about 75 um, 26 pins each, along the row at y 210 um,
# driven by BUFx8 repeaters, read 64 ps at their driver and up to 351.6 ps at
# their farthest SE pins on the extracted wires (limit 320 ps), and one point
# to point net of 155 um driven by a BUFx3 read 322.4 ps
# (sid_engine_signoff_rebuild2). nets over 280 ps are split or get a
# stronger driver; more than 60 such nets stop the round.
set eco(slew_split) {280 BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L 60}

# second round, on the first round's routed database. the driver swap above
# has been made and is not repeated: the accepted flag's D pin is now driven
# by a delay cell.
if {$stage eq "5_4_eco"} {
    unset eco(drivers)
    # in_valid into the spare entry's valid flag missed hold by 5.7 ps at FF
    # once the padding was counted (sid_engine_eco_pads3)
    lappend eco(hold_pads) u_ingress.spare_valid_q*/D
    # the same round left 102 spare-entry and 69 header endpoints short of
    # setup by up to 33.6 ps at SS, with 23.9 to 34.4 ps of hold at FF, where
    # one delay cell of a short net gives about 19 ps at SS and 9.5 ps at FF.
    # their delay cells come out until setup has 10 ps, as long as hold keeps
    # 12 ps: 2 ps over the padding's target, for the merged nets that this
    # session times without wire.
    set eco(hold_trim) {{u_ingress.spare_q*/D head_data*/D} 10 12 1.3}
}

# third round, on the second round's routed database. the driver swap is
# not repeated, and the second round's trim is not either.
if {$stage eq "5_5_eco"} {
    unset eco(drivers)
    # the second round's final read -9.5 ps at SS on five bits of the north
    # row buffer (slot1_q[106] worst), from u_merge.u_north.grant_copy_q[1]
    # through the merge chain, with the row buffer's gated clock 103 ps
    # ahead of the copy's (sid_engine_split). the registers behind each
    # north slot gate read at worst -9.5 and -8.7 ps of setup at their D
    # pins, 60.3 and 60.5 ps of hold, and 120.0 and 145.7 ps of setup on
    # their outputs, and the gates' enables 129.4 ps of hold. one delay
    # buffer of about 24 ps at SS ahead of each gate's clock pin moves the
    # 704 registers behind it later: about +14 ps of setup at their inputs,
    # with about 36 ps of hold and 96 ps of setup on their outputs left.
    set eco(clock_delays) {u_merge.u_north.u_slot0_gate.u_icg/CLK 1 u_merge.u_north.u_slot1_gate.u_icg/CLK 1}
    set eco(delay_buffer) BUFx4_ASAP7_75t_L
    # in_valid into head_valid missed hold by 0.5 ps at FF with 49.5 ps of
    # setup at SS, and in_valid into the ingress ready flag read 0.0 ps, on
    # no padding list (sid_engine_split). only these two are padded, so that
    # the header and spare-entry endpoints that the second round settled are
    # left as they are.
    set eco(hold_pads) {head_valid*/D u_ingress.ready_q*/D}
}
