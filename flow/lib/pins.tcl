# pins go in list order along x, alternating over the given layers, each on a
# track of its layer and at least two tracks from the next pin on that layer
proc place_edge_pins {names edge layers x_start x_end} {
    set block [ord::get_db_block]
    set tech_db [[ord::get_db] getTech]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    set step [expr {($x_end - $x_start) / double([llength $names])}]

    foreach layer $layers {
        set layer_db [$tech_db findLayer $layer]
        set grid_x [[$block findTrackGrid $layer_db] getGridX]
        set origin($layer) [lindex $grid_x 0]
        set pitch($layer) [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
        set width($layer) [expr {[$layer_db getWidth] / double($micron)}]
        set last($layer) -1
    }

    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set x [expr {round(($x_start + ($index + 0.5) * $step) * $micron)}]
        set x [expr {$origin($layer) + round(double($x - $origin($layer)) / $pitch($layer)) * $pitch($layer)}]
        if {$last($layer) >= 0 && $x - $last($layer) < 2 * $pitch($layer)} {
            error "pins too dense on the $edge edge at $name"
        }
        set last($layer) $x
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -pin_size [list $width($layer) [expr {4 * $width($layer)}]] -force_to_die_boundary
        incr index
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}
