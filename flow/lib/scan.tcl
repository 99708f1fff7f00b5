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

# chains are balanced by count and follow placement. the flops are cut into
# vertical strips, one a chain, and each chain climbs the left half of its
# strip and comes back down the right half to the pins on the south edge.
# SDFH has only QN, so every stage inverts the shifted data.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list {*}[inst_center $inst] [$inst getName] $inst]
        }
    }
    set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach flop [concat $up $down] {
            set inst [lindex $flop 3]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        connect_scan_out "scan_out\[$chain\]" $previous
        puts "scan chain $chain: [llength $strip] flops"
    }
}
