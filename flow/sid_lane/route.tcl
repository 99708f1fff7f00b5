# global route keeps half of M2 and a third of M3 free for pin access in
# the detailed router
set route(adjustments) {M2 0.5 M3 0.3 M4-M6 0.15}
set route(setup_margin) 30
