# bad input for the bump sources: the VDD straps on M9 moved by half their pitch, so no VDD pad lies over one
read_db $::env(POWER_GOOD)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set shift [expr {round(10.8 * $micron)}]
set moved 0
foreach wire [[$block findNet VDD] getSWires] {
    set boxes {}
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend boxes $box
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        set rect [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer {*}$rect STRIPE
        incr moved
    }
}
if {$moved == 0} {
    puts "no VDD strap on M9 to move"
    exit 1
}
puts "moved $moved VDD straps by 10.8 um"
write_db $::env(POWER_BAD)
