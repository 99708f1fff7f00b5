# channels and spine kept free during placement
# placed freely, the merge rows and the output skid went into the channels
# and the spine, between the result strips that they join, and the router
# could link cells of neighbouring channels only straight over the lanes.
# the spine keeps a band of 20 rows at its centre for the broadcast
# repeaters. the keepouts hold for global placement only. kept through
# repair and legalization, they pushed repeaters up to 100 um from their
# nets and the top missed by 357 ps.
set block [ord::get_db_block]
set halo [expr {round($flow(macro_halo) * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows 20

set columns {}
set south {}
set north {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend columns [$box xMin]
    set width [$box getDX]
    if {[$box yMin] < [[$block getDieArea] dy] / 2} {
        set south [list [$box yMin] [$box yMax]]
    } else {
        set north [list [$box yMin] [$box yMax]]
    }
}
set columns [lsort -integer -unique $columns]

set keepouts {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    foreach row [list $south $north] {
        lassign $row y0 y1
        lappend keepouts [odb::dbBlockage_create $block [expr {$left + $width + $halo}] \
            [expr {$y0 - $halo}] [expr {$right - $halo}] [expr {$y1 + $halo}]]
    }
}

set west [expr {[lindex $columns 0] - $halo}]
set east [expr {[lindex $columns end] + $width + $halo}]
set spine_low [expr {[lindex $south 1] + $halo}]
set spine_high [expr {[lindex $north 0] - $halo}]
set band_low [expr {$spine_low + ($spine_high - $spine_low - $band_rows * $row_height) / 2 / $row_height * $row_height}]
set band_high [expr {$band_low + $band_rows * $row_height}]
lappend keepouts [odb::dbBlockage_create $block $west $spine_low $east $band_low]
lappend keepouts [odb::dbBlockage_create $block $west $band_high $east $spine_high]
