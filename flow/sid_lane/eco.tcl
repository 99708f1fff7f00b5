# sign-off read hold at FF 1 ps worse than the final extraction, while a
# margin of 15 ps asked for 1,747 hold buffers on the first routed lane
set eco(hold_margin) 5
set eco(setup_margin) 5
set eco(end_iteration) 10
