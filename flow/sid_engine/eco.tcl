# hold inside a lane reads 4 to 6 ps worse in flat timing than alone, and
# the top's own paths are repaired here on their extracted wires
set eco(hold_margin) 10
set eco(setup_margin) 0
set eco(end_iteration) 10
