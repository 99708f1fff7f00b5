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

# flops that the level keeps off the chains match flow(unscanned_flops)
proc check_unswapped_flops {} {
    global flow
    set unscanned {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match DFF* [[$inst getMaster] getName]]} continue
        set listed 0
        foreach pattern $flow(unscanned_flops) {
            if {[string match $pattern [$inst getName]]} { set listed 1 }
        }
        if {!$listed} { lappend unscanned [$inst getName] }
    }
    if {[llength $unscanned]} {
        error "[llength $unscanned] flops have no scan twin: [lrange $unscanned 0 9]"
    }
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

# chain lengths are counted back from each scan_out port through scan flops,
# buffers and inverters. a hardened block adds the length that its own views
# record for the chain that it passes, and the count goes on from its scan_in.
proc scan_chain_length {chain} {
    global scan_lengths
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    for {set step 0} {$step < 1000000} {incr step} {
        if {$net eq "NULL"} {
            error "scan chain $chain is open"
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[string match "scan_in*" [$bterm getName]]} { return $length }
            }
            error "scan chain $chain has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]
        if {[$master isBlock]} {
            regexp {\[(\d+)\]} $pin -> index
            incr length [lindex $scan_lengths([$master getName]) $index]
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } elseif {[string match SDFH* [$master getName]]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { lappend inputs $term }
            }
            if {[llength $inputs] != 1} {
                error "scan chain $chain passes [$inst getName] ([$master getName])"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    error "scan chain $chain does not end"
}

proc read_block_scan_lengths {} {
    global flow scan_lengths
    foreach block $flow(blocks) {
        set path $flow(block_views)/${block}_scan.tcl
        if {![file exists $path]} {
            error "no scan chain lengths of $block: $path"
        }
        source $path
    }
}

proc trace_scan_lengths {chains} {
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [scan_chain_length $chain]
    }
    return $lengths
}

# the clock port that reaches a flop, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set input ""
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} { set input $term }
            }
            if {$input eq ""} {
                return ""
            }
            set net [$input getNet]
        }
    }
    return ""
}

# the level's own flops of one clock go into that clock's chains. each chain
# starts in the free flop nearest its scan_in pin and ends in the one nearest
# its scan_out pin, since both ports keep their budgets in func as well as in
# shift: a block's chain driving scan_out across the die missed it by 179 ps,
# and scan_in wired straight to a lane missed by 224 ps. the other flops
# follow the first, ahead of whatever the port drove before (a block's chain
# or the tail), and each joins the chain that is shortest so far, so
# the longest chain sets the shift time. they are cut into vertical strips,
# one a chain, and each strip climbs its left half and comes down its right
# half, as in the lane.
proc stitch_chain_heads {clock chains last_patterns} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source $inst] ne $clock} continue
        lappend flops [list {*}[inst_center $inst] [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -index 2 $flops]]

    # tails, nearest first to each scan_out pin
    set tails [dict create]
    foreach chain $chains {
        set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best -1
        set best_distance 0
        set index 0
        foreach flop $flops {
            lassign $flop x y name
            set excluded 0
            foreach pattern $last_patterns {
                if {[string match $pattern $name]} { set excluded 1 }
            }
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {!$excluded && ($best < 0 || $distance < $best_distance)} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        if {$best < 0} {
            error "no $clock flop can end scan chain $chain"
        }
        dict set tails $chain [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }

    # heads, nearest first to each scan_in pin
    set heads [dict create]
    foreach chain $chains {
        set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best -1
        set best_distance 0
        set index 0
        foreach flop $flops {
            lassign $flop x y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        if {$best < 0} {
            error "no $clock flop can start scan chain $chain"
        }
        dict set heads $chain [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }

    foreach chain $chains {
        set total($chain) [expr {[scan_chain_length $chain] + 2}]
        set count($chain) 0
    }
    foreach flop $flops {
        set shortest [lindex $chains 0]
        foreach chain $chains {
            if {$total($chain) < $total($shortest)} { set shortest $chain }
        }
        incr total($shortest)
        incr count($shortest)
    }

    set first 0
    foreach chain $chains {
        set strip [lrange $flops $first [expr {$first + $count($chain) - 1}]]
        incr first $count($chain)
        set middle [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
        set order [concat [list [dict get $heads $chain]] $up $down]

        # heads
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set sinks {}
        foreach term [$port_net getITerms] {
            if {[$term isInputSignal]} { lappend sinks $term }
        }
        set previous $port_net
        foreach flop $order {
            set previous [scan_link [lindex $flop 3] $previous]
        }
        foreach term $sinks {
            $term disconnect
            $term connect $previous
        }
        foreach bterm [$port_net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                $bterm disconnect
                $bterm connect $previous
            }
        }

        # tail
        lassign [dict get $tails $chain] tail_x tail_y tail_name tail
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        set last [scan_link $tail $old_net]
        $out_port disconnect
        $out_port connect $last
        # the port's old net now ends on the tail's SI. it keeps no port's
        # name, or the netlist writer prints it under the port and joins two
        # drivers on scan_out
        if {[$old_net getName] eq [$out_port getName]} {
            if {![$old_net rename "scan_tail_in_$chain"]} {
                error "scan chain $chain: cannot rename [$old_net getName]"
            }
        }
        puts "scan chain $chain: [expr {[llength $strip] + 1}] $clock flops at the head, $tail_name at the tail, $total($chain) in all"
    }
}

# one flop's SI on the given net, its QN on a net of its own
proc scan_link {inst previous} {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}
