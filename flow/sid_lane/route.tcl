# the lane's M2 and M3 are short of room at the pin edges: global route
# with a half of M2 and a third of M3 held back stalled there, while one
# with none held back converged with M3 at 62% and M6 at 4%. a fifth of M2
# and a tenth of M3 are kept for pin access.
set route(adjustments) {M2 0.2 M3 0.1}
set route(setup_margin) 30

# the first detailed route stood at 8,100 violations from its second to its
# third pass, 25 minutes each, so the router stops after its third pass and
# sign-off judges what is left
set route(end_iteration) 3
set route(congestion_iterations) 30
