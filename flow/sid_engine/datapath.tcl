# merge datapath, fixed for global placement only
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($flow(macro_halo) * $micron)}]
set datapath_cells {}

set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# registers by their rtl names, without the escapes and the cell type
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
        dict lappend registers [string map {\\ {}} $name] $inst
    }
}

proc find_cell {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        error "no single register $name"
    }
    return [dict get $registers $name]
}

proc fix_cell {inst x y} {
    global core site_width row_height row_orient datapath_cells
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend datapath_cells $inst
}

proc pin_x {lane pin} {
    set term [[[ord::get_db_block] findInst $lane] findITerm $pin]
    lassign [$term getAvgXY] found x y
    if {!$found} {
        error "no shape on $lane/$pin"
    }
    return $x
}

# row n of a result strip, counted out from the lane's output edge
proc strip_row {lane n} {
    global halo row_height core
    set box [[[ord::get_db_block] findInst $lane] getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set first [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
        return [expr {$first + $n * $row_height}]
    }
    set first [expr {[$core yMin] + int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) * $row_height - $row_height}]
    return [expr {$first - $n * $row_height}]
}

# output skid and row buffers in bit slices at the east edge
# each slice holds one bit's output and spare registers, the choice between
# the rows and the four row buffer registers in one row beside its out_data
# pin. with the row buffers over each row's east lane, where the chains end,
# the row select into the output registers missed by 46.7 ps at placement
# with 1,217 SLVT cells, while the chain had 336 ps to spare; here the
# placement meets +3.1 ps with the chain at +48.4 ps. the pins stand one a
# row, so odd bits go into a second column to leave room for the selects.
# left to the placer, the choice of the low bits went into the channel west
# of the south row's east lane, and its wires crossed the lane (3,375
# overflows).
set slice_east [expr {[$core xMax] - round(4.0 * $micron)}]
for {set bit 0} {$bit < 704} {incr bit} {
    set port [$block findBTerm "out_data\[$bit\]"]
    set box [[lindex [$port getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
    set x [expr {$slice_east - ($bit % 2) * round(10.8 * $micron)}]
    set choice [$block findNet "u_merge.incoming\\\[$bit\\\]"]
    if {$choice eq "NULL"} {
        error "no net u_merge.incoming\[$bit\]"
    }
    set driver ""
    foreach term [$choice getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
        error "u_merge.incoming\[$bit\] has no logic driver"
    }
    set slice [list [find_cell "out_data\[$bit\]"] [find_cell "u_merge.spare_q\[$bit\]"] $driver]
    foreach row {north south} {
        foreach slot {0 1} {
            lappend slice [find_cell "u_merge.u_$row.slot${slot}_q\[$bit\]"]
        }
    }
    foreach inst $slice {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        fix_cell $inst $x $y
    }
}

# grant copies beside the pins of their 64 bits, in the strip's first row
# the chain's and-or stages are left to the placer, which finds them
# between a lane's pins and its copies.
foreach {row lanes} {north {u_lane_0 u_lane_1 u_lane_2 u_lane_3} south {u_lane_4 u_lane_5 u_lane_6 u_lane_7}} {
    set index 0
    foreach lane $lanes {
        for {set group 0} {$group < 11} {incr group} {
            set x [expr {([pin_x $lane "res_data\[[expr {64 * $group}]\]"] + [pin_x $lane "res_data\[[expr {64 * $group + 63}]\]"]) / 2}]
            set copy [expr {11 * $index + $group}]
            fix_cell [find_cell "u_merge.u_$row.grant_copy_q\[$copy\]"] $x [strip_row $lane 0]
        }
        incr index
    }
}

# grant half of each row beside the middle of its copies, in the strip's
# second and third rows. left to the placer, the count copy went east beside
# the count and the pops, and the grant's room ran there and back in one
# cycle. the count half and the grant's copy of the pop stay with the placer,
# since the pop takes out_ready after its 450 ps input delay and missed by
# 5.3 ps at placement when fixed beside the grant.
set grant_half {grant_q grant_old_q last_q grant_count_q}
foreach {row lanes} {north {u_lane_0 u_lane_1 u_lane_2 u_lane_3} south {u_lane_4 u_lane_5 u_lane_6 u_lane_7}} {
    set cells {}
    foreach name [lsort -dictionary [dict keys $registers]] {
        if {[regexp "^u_merge\\.u_$row\\.([join $grant_half |])(\\\[\[0-9\]+\\\])?\$" $name]} {
            lappend cells [find_cell $name]
        }
    }
    if {[llength $cells] < 10} {
        error "grant half of the $row row: [llength $cells] registers"
    }
    set copies [lmap name [dict keys $registers] {
        if {![string match "u_merge.u_$row.grant_copy_q*" $name]} continue
        set name
    }]
    set sum 0
    foreach name $copies {
        set box [[find_cell $name] getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set middle [expr {$sum / [llength $copies]}]
    set half [expr {([llength $cells] + 1) / 2}]
    foreach strip {1 2} part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] {
        set width 0
        foreach inst $part {
            incr width [[$inst getMaster] getWidth]
        }
        set x [expr {$middle - $width / 2}]
        foreach inst $part {
            fix_cell $inst $x [strip_row [lindex $lanes 1] $strip]
            incr x [[$inst getMaster] getWidth]
        }
    }
}

# one reset flop at each lane's rst_n pin, just outside its halo in the spine
for {set lane 0} {$lane < 8} {incr lane} {
    set box [[$block findInst u_lane_$lane] getBBox]
    set x [pin_x u_lane_$lane rst_n]
    if {$lane < 4} {
        set y [expr {[$core yMin] + int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height) - 1) * $row_height}]
    } else {
        set y [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
    }
    fix_cell [find_cell "lane_rst_n\[$lane\]"] $x $y
}
puts "datapath: [llength $datapath_cells] cells fixed for global placement"
