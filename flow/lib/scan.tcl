# scan_replace crashes on asap7, so each flop is rebuilt here on its SDFH
# twin under the same name, which keeps register names for sign-off. SI stays
# open until the chains are stitched after global placement.
proc swap_scan_flops {scan_enable} {
    global tech
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $tech(scan_twin) $name]} continue
        set twin [$db findMaster [dict get $tech(scan_twin) $name]]
        set inst_name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                dict set nets [[$term getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

proc unswapped_flops {} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            incr found
        }
    }
    return $found
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port's own net, or the tie net that drives it, gives way to the chain's
# last QN, so the constant that the rtl puts on scan_out goes away
proc connect_scan_out {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach term [$old getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach term [$old getITerms] {
                set inst [$term getInst]
                $term disconnect
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old
        }
    }
}

# the key of a serpentine walk: strips of the given width from west to east,
# climbing the even strips and coming down the odd ones
proc serpentine_key {x y strip} {
    set index [expr {int($x / $strip)}]
    if {$index % 2} {
        return [expr {$index * 1000000000 + (500000000 - $y)}]
    }
    return [expr {$index * 1000000000 + $y}]
}

proc serpentine_order {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y
        lappend keyed [list [serpentine_key $x $y $strip] {*}$flop]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lrange $entry 1 end}]
}

# chains follow the clock tree, then placement. a hop between registers on
# different gated branches meets up to 85 ps of skew, and on the first lane
# tree, whose chains followed placement alone, hold repair put about 2,900
# buffers on such hops. so the flops of each clock net (the free clock or
# one gate's output) stand together: the nets are walked in a serpentine over
# their centroids, each net's flops in a serpentine of their own, entered
# from its end nearest the last flop, and the walk is cut into equal chains.
# SDFH has only QN, so every stage inverts the shifted data.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set groups [dict create]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "scan flop [$inst getName] has no clock"
        }
        dict lappend groups [$clock getName] [list {*}[inst_center $inst] [$inst getName] $inst]
    }
    set centroids {}
    dict for {clock flops} $groups {
        set sx 0
        set sy 0
        foreach flop $flops {
            lassign $flop x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $flops]
        lappend centroids [list [expr {$sx / $n}] [expr {$sy / $n}] $clock]
    }
    set walk {}
    set last ""
    foreach centroid [serpentine_order $centroids [expr {10 * $micron}]] {
        set order [serpentine_order [dict get $groups [lindex $centroid 2]] [expr {4 * $micron}]]
        if {$last ne ""} {
            lassign $last lx ly
            lassign [lindex $order 0] fx fy
            lassign [lindex $order end] ex ey
            if {abs($ex - $lx) + abs($ey - $ly) < abs($fx - $lx) + abs($fy - $ly)} {
                set order [lreverse $order]
            }
        }
        lappend walk {*}[lmap flop $order {list {*}$flop [lindex $centroid 2]}]
        set last [lindex $order end]
    }

    set count [llength $walk]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        set hops 0
        set previous_clock ""
        foreach flop [lrange $walk $first $last] {
            lassign $flop x y name inst clock
            if {$previous_clock ne "" && $clock ne $previous_clock} { incr hops }
            set previous_clock $clock
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        connect_scan_out "scan_out\[$chain\]" $previous
        puts "scan chain $chain: [expr {$last - $first + 1}] flops, $hops hops between clock nets"
    }
    puts "scan: [dict size $groups] clock nets"
}
