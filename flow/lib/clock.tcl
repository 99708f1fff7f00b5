# clock tree procedures shared by both levels

# the tree builder puts macros on a tree of their own, which clocked the
# SRAMs 90 ps after the registers that write them, against a hold time of
# 50 ps. their clock pins leave the net before the tree is built, and each is
# hung afterwards on the nearest leaf net that clocks the clock gates, which
# is the earliest level that registers see.
proc detach_macro_clock_pins {masters pin} {
    set detached {}
    if {$masters eq ""} {
        return $detached
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $masters [[$inst getMaster] getName]]} continue
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "macro [$inst getName] has no connected $pin pin"
        }
        lappend detached $term [[$term getNet] getName]
        $term disconnect
    }
    return $detached
}

# a leaf net is driven by a clock buffer and drives sinks of the given masters
proc clock_leaf_nets {sinks} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isOutputSignal]} {
                if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
                    set driver [$term getInst]
                }
            } elseif {[string match $sinks [$master getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0} {
            lappend leaves $net $driver
        }
    }
    return $leaves
}

proc attach_macro_clock_pins {detached root_net sinks} {
    if {![llength $detached]} return
    set block [ord::get_db_block]
    set leaves [clock_leaf_nets $sinks]
    if {![llength $leaves]} {
        error "no clock leaf net with $sinks sinks found"
    }
    foreach {term old_name} $detached {
        # only nets under the macro's own root qualify: a gated leaf would stop its clock
        set box [[$term getInst] getBBox]
        lassign [$term getAvgXY] found x y
        if {!$found} {
            set x [$box xMin]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set best ""
        set best_distance 1e18
        foreach {net driver} $leaves {
            if {![clock_leaf_is_free $driver $root_net]} continue
            set dbox [$driver getBBox]
            set distance [expr {abs([$dbox xMin] - $x) + abs([$dbox yMin] - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no ungated leaf net for [[$term getInst] getName]"
        }
        # an SRAM clock pin loads 25 fF, and two of them on one leaf read
        # 157 ps of slew at SS, so each pin gets a buffer of its own beside it
        set buffer_master [[ord::get_db] findMaster $::clock(macro_buffer)]
        set name [[$term getInst] getName]
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $name _]"]
        set net [odb::dbNet_create $block "clknet_macro_[regsub -all {[^A-Za-z0-9]} $name _]"]
        $net setSigType CLOCK
        if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
            set buffer_x [expr {$x - [$buffer_master getWidth] - 2700}]
        } else {
            set buffer_x [expr {$x + 2700}]
        }
        $buffer setLocation $buffer_x [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        foreach buffer_term [$buffer getITerms] {
            if {[$buffer_term isInputSignal]} {
                $buffer_term connect $best
            } elseif {[$buffer_term isOutputSignal]} {
                $buffer_term connect $net
            }
        }
        $term connect $net
        puts [format "clock pin %s/%s on %s by %s, %.1f um from its driver" \
            $name [[$term getMTerm] getName] [$best getName] [$buffer getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# a leaf is free when the way back to the root passes buffers only, no gate
proc clock_leaf_is_free {driver root_net} {
    set inst $driver
    for {set depth 0} {$depth < 64} {incr depth} {
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input [$term getNet]
            }
        }
        if {$input eq ""} { return 0 }
        if {[$input getName] eq $root_net} { return 1 }
        set next ""
        foreach term [$input getITerms] {
            if {[$term isOutputSignal]} { set next [$term getInst] }
        }
        if {$next eq ""} {
            # the net is driven by the clock port
            return [expr {[llength [$input getBTerms]] > 0}]
        }
        set name [[$next getMaster] getName]
        if {![string match BUF* $name] && ![string match CKINV* $name]} { return 0 }
        set inst $next
    }
    return 0
}

# the first net below a clock port that has more than one load, past the
# repeaters of the port's wire
proc clock_trunk_end {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        set output [$inst getFirstOutput]
        if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            return $net
        }
        set net [$output getNet]
    }
}

# a buffer at the centre of the pins, then one for each half of them by
# position, down to pairs
proc clock_branch {terms buffer} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set pins {}
    set points {}
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        lappend pins [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        lappend points [list $term $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set name clkbranch_[incr ::clock_branches]
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name ${name}_net \
        -location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}] \
                       [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}]]
    if {[llength $terms] <= 2} {
        return
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    clock_branch [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}] $buffer
    clock_branch [lmap point [lrange $sorted $half end] {lindex $point 0}] $buffer
}

# hardened blocks carry their own tree, so their clock pins are reached as
# early as the port's wire allows: they leave the net before the tree is
# built and hang afterwards on a branch of their own from the end of the
# port's wire.
proc attach_block_clock_pins {detached port buffer} {
    if {![llength $detached]} return
    set net [clock_trunk_end $port]
    set terms {}
    foreach {term old_name} $detached {
        $term connect $net
        lappend terms $term
    }
    clock_branch $terms $buffer
    puts "[llength $terms] block clock pins on a branch from [$net getName]"
}
