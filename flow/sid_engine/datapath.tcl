# merge datapath in bit slices along the east edge
# placed freely, the 704 output selects stood between the row buffers at the
# strip ends and the output skid, some of them in the channels halfway up a
# lane row. their nets then crossed the lanes, where the top has no
# horizontal layer, and global route could not remove the overflow. each
# slice holds one bit's output, spare and row buffer registers in one row
# beside its out_data pin, fixed for global placement only. the pins stand
# one a row, so odd bits go into a second column to leave room for the
# selects.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slice_patterns {
    {out_data\[%d\]$_DFFE_PP_}
    {u_merge.spare_q\[%d\]$_DFF_P_}
    {u_merge.u_north.slot0_q\[%d\]$_DFF_P_}
    {u_merge.u_north.slot1_q\[%d\]$_DFF_P_}
    {u_merge.u_south.slot0_q\[%d\]$_DFF_P_}
    {u_merge.u_south.slot1_q\[%d\]$_DFF_P_}
}
set slice_east [expr {[$core xMax] - round(4.0 * $micron)}]

set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set datapath_cells {}
for {set bit 0} {$bit < 704} {incr bit} {
    set port [$block findBTerm "out_data\[$bit\]"]
    if {$port eq "NULL"} {
        error "no port out_data\[$bit\]"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {[$core yMin] + round(double($pin_y - [$core yMin]) / $row_height - 0.5) * $row_height}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    set x [expr {$slice_east - ($bit % 2) * round(10.8 * $micron)}]
    foreach pattern $slice_patterns {
        set name [format $pattern $bit]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no datapath register $name"
        }
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend datapath_cells $inst
    }
}
puts "datapath: [llength $datapath_cells] registers in 704 slices"
