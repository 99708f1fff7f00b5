# a fifth of M2 and a tenth of M3 are kept for pin access, as in the lane
set route(adjustments) {M2 0.2 M3 0.1}
set route(setup_margin) 30

# the first pass of the top's detailed route left 25,642 violations after
# 55 minutes on 6 threads, on a global route that kept overflow, and 17,650
# after 40 minutes on 10 threads on one without overflow. the second pass
# took as long again and left 4,744, all in the strips and the spine. a third
# pass reroutes only the regions that still hold violations: on the rebuilt
# top the three passes left 19,372, 3,945 and 2,884 in 30, 35 and 10 minutes
# on 10 threads. the router cannot take up its passes again on a routed
# database (a later detailed_route starts over with its first pass), so the
# stage runs five more passes on the regions that still hold violations, on
# 14 threads with nothing else running beside it.
set_thread_count 14
set route(end_iteration) 7

# the repair on the global route asks the router for the nets near every
# congested edge at each repeater (getCongestionNets), so it runs only on a
# route without overflow. ten rounds left 143 overflows on the chain build.
set route(congestion_iterations) 30

# slew, capacitance, setup and hold are repaired on the global route with the
# fitted layer RC, so that detailed route starts from a clean netlist
set route(repair) 1

# the setup repair on the incremental global route stopped with GRT-0228 (an
# edge usage of 65535, a count below zero), and on placement parasitics with
# GRT-0013 on a net that its first move, buffer removal, had merged away. the
# setup repair here inserts, sizes, swaps and clones, and removes no buffer.
set route(setup_options) -skip_buffer_removal

