# setup and hold are repaired on the extracted routed database. repair_design
# on the top's global route had not finished its first pass over 46,425 nets
# after 20 minutes, and it is left out here too.
set eco(repair) 1
set eco(repair_design) 0
set eco(hold_margin) 0
set eco(setup_margin) 0
set eco(end_iteration) 3
