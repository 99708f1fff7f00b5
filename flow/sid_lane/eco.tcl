# hold is repaired to zero only. with a margin of 5 ps, a hold buffer on the
# fan-out of hdr_data[558] took the policy table's address 84 ps past its
# setup time, since the repair times new wires without their extraction.
# a margin of 15 ps asked for 1,747 hold buffers on the first routed lane.
set eco(hold_margin) 0
set eco(setup_margin) 40
set eco(end_iteration) 10
