# the top's routed database is only routed further here. its timing misses
# by hundreds of ps (placement and tree), which no repair on the routed
# database can close in one round.
set eco(repair) 0
set eco(hold_margin) 0
set eco(setup_margin) 0
set eco(end_iteration) 6
