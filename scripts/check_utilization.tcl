proc fail {message} {
    puts "utilization: FAIL, $message"
    exit 1
}

foreach name {UTIL_ODB UTIL_LEVEL UTIL_MIN UTIL_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set odb $::env(UTIL_ODB)
set level $::env(UTIL_LEVEL)
foreach path [list $odb build/tech/asap7.tcl flow/$level/setup.tcl] {
    if {![file exists $path]} { fail "missing $path" }
}
source build/tech/asap7.tcl
source flow/$level/setup.tcl
if {![info exists flow(macro_halo)]} { fail "no macro halo in flow/$level/setup.tcl" }
set halo $flow(macro_halo)

read_db $odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] == 0} { fail "no core area in $odb" }

# standard cells and taps, fill left out
set cell_area 0.0
set blocked {}
set halo_dbu [expr {round($halo * $microns)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" }
        set box [$inst getBBox]
        lappend blocked [list [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] \
            [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
            [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] \
            [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {$cell_area == 0} { fail "no standard cells in $odb" }

# macros with halos, as a union on the grid of their edges
set xs [lsort -integer -unique [concat {*}[lmap box $blocked {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $blocked {list [lindex $box 1] [lindex $box 3]}]]]
set blocked_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [lindex $xs $i]
        set y [lindex $ys $j]
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set blocked_area [expr {$blocked_area + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
                break
            }
        }
    }
}

set square [expr {double($microns) * $microns}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %s: cells and taps %.1f um2, core %.1f um2, %d macros with %.2f um halos %.1f um2" \
    $odb [expr {$cell_area / $square}] [expr {$core_area / $square}] [llength $blocked] $halo \
    [expr {$blocked_area / $square}]]
puts [format "utilization: %.1f%% of %.1f um2 outside macros and halos, band %s%% to %s%%" \
    $utilization [expr {$free_area / $square}] $::env(UTIL_MIN) $::env(UTIL_MAX)]
if {$utilization < $::env(UTIL_MIN) || $utilization > $::env(UTIL_MAX)} {
    fail [format "%.1f%% is outside the band" $utilization]
}
puts "utilization: PASS"
