# pins on the west or east edge go in list order up the edge, alternating
# over the given horizontal layers, each on a track of its layer and at least
# two tracks from the next pin on that layer.
proc place_side_pins {names edge layers y_start y_end} {
    set block [ord::get_db_block]
    set tech_db [[ord::get_db] getTech]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x_edge [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    set inward [expr {$edge eq "west" ? 1 : -1}]
    set step [expr {($y_end - $y_start) / double([llength $names])}]

    foreach layer $layers {
        set layer_db [$tech_db findLayer $layer]
        set grid_y [[$block findTrackGrid $layer_db] getGridY]
        set origin($layer) [lindex $grid_y 0]
        set pitch($layer) [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
        set width($layer) [expr {[$layer_db getWidth] / double($micron)}]
        set last($layer) -1
    }

    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set y [expr {round(($y_start + ($index + 0.5) * $step) * $micron)}]
        set y [expr {$origin($layer) + round(double($y - $origin($layer)) / $pitch($layer)) * $pitch($layer)}]
        if {$last($layer) >= 0 && $y - $last($layer) < 2 * $pitch($layer)} {
            error "pins too dense on the $edge edge at $name"
        }
        set last($layer) $y
        set x [expr {$x_edge + $inward * 2 * $width($layer) * $micron}]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -pin_size [list [expr {4 * $width($layer)}] $width($layer)]
        incr index
    }
}
