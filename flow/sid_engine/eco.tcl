# the global route stage repairs slew, setup and hold, so the round after
# detailed route repairs hold with a margin and setup by sizing alone. a
# buffer that the setup repair inserted in an earlier round had no estimate
# for its new nets (EST-0027) and was judged on wire load models, and the
# extracted result read -502.4 ps with 1,008.6 ps of slew at its input.
set eco(repair) 1
set eco(repair_design) 0
set eco(setup_options) {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
set eco(hold_margin) 5
set eco(setup_margin) 0
set eco(end_iteration) 4
