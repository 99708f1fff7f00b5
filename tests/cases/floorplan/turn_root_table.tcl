# bad input for the floorplan check: the root table turned to R0, so its pins face the lane's west edge
read_db $::env(PLAN_GOOD)
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_root_table* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
        incr turned
    }
}
if {$turned != 1} {
    puts "no root table to turn"
    exit 1
}
write_db $::env(PLAN_BAD)
