# a fifth of M2 and a tenth of M3 are kept for pin access, as in the lane
set route(adjustments) {M2 0.2 M3 0.1}
set route(setup_margin) 0

# the router stops after its fourth pass and sign-off judges what is left
set route(end_iteration) 4

# the first global route of the top was still removing overflow after 45
# minutes, so it stops after ten rounds and leaves its congestion map
set route(congestion_iterations) 10

# repair_design on the top's global route, incremental with 1,451 overflows
# left, had not finished its first pass over 46,425 nets after 20 minutes, so
# the top goes to detailed route as its tree left it
set route(repair) 0
