# setup, hold and slew are repaired on the extracted routed database, and the
# router runs three more passes (droute_end_iter 2) on top of the routing
# stage's two. repair_design on the top's global route, with the router's
# incremental parasitics, had not finished its first pass over 46,425 nets
# after 20 minutes; here it ran once, for the 1,027 pins over the slew limit.
#
# this round is not in the final database's path (mk/route.mk). the resizer
# had no estimate for the nets that it changed (EST-0027) and judged them on
# wire load models: its setup repair ended at -61.3 ps, and the extracted
# result read -502.4 ps, with 1,008.6 ps of slew at a new buffer's input. the
# router went from 7,206 to 6,920 violations and hold from -74.0 to -30.0 ps
# at FF. a round that keeps the extraction for untouched nets and gives the
# changed ones a placement estimate is the next step.
set eco(repair) 1
set eco(repair_design) 1
set eco(hold_margin) 5
set eco(setup_margin) 0
set eco(end_iteration) 2
