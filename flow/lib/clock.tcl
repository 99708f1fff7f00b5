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
