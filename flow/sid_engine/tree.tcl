# latency of a rising edge at a pin, midway between early and late
proc clock_latency {pin} {
    set vertex [lindex [$pin vertices] end]
    set times {}
    foreach side {min max} {
        set found {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $::clock(balance_corner) && [string match "*(clock prop)*" [$path tag]]} {
                lappend found [$path arrival]
            }
        }
        $paths finish
        if {![llength $found]} {
            return ""
        }
        lappend times [tcl::mathfunc::$side {*}$found]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc is_clock_buffer {pin} {
    if {[$pin instance] eq [sta::top_instance]} {
        return 0
    }
    set cell [[$pin instance] liberty_cell]
    return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc is_block_pin {name} {
    return [[[sta::sta_to_db_inst [[get_pins $name] instance]] getMaster] isBlock]
}

# the builder's dummy loads drive nothing
proc clock_buffer_drives {term} {
    set output [[$term getInst] getFirstOutput]
    return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1}]
}

# registers that share a net with clock buffers sit a level above their
# neighbours, so each such set gets a leaf buffer of its own
proc separate_registers {} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net [sta::find_all_clk_nets] {
        set sinks {}
        set buffers 0
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
            set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            if {$pin eq "NULL"} continue
            if {[dict exists $registers [get_full_name $pin]]} {
                lappend sinks $pin
                lassign [$term getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            } elseif {[is_clock_buffer $pin] && [clock_buffer_drives $term]} {
                incr buffers
            }
        }
        if {![llength $sinks] || !$buffers} continue
        set name clkleaf_[incr ::clock_leaves]
        insert_buffer -buffer_cell $::clock(leaf_buffer) -load_pins $sinks -buffer_name $name -net_name ${name}_net \
            -location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}] \
                           [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}]]
    }
}

# a clock wire cannot cross a lane, where only M7 runs, so a hop between two
# channels beside one lane goes round it through the nearest band, with a
# repeater at each corner. hops from a band across a lane row go through a
# channel, which the router finds.
proc block_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc segment_hits_block {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box lx ly hx hy
        if {min($x1, $x2) < $hx && max($x1, $x2) > $lx && min($y1, $y2) < $hy && max($y1, $y2) > $ly} {
            return $box
        }
    }
    return ""
}

proc hop_blocked {boxes ax ay bx by} {
    set first [expr {[segment_hits_block $boxes $ax $ay $bx $ay] ne "" || [segment_hits_block $boxes $bx $ay $bx $by] ne ""}]
    set second [expr {[segment_hits_block $boxes $ax $ay $ax $by] ne "" || [segment_hits_block $boxes $ax $by $bx $by] ne ""}]
    return [expr {$first && $second}]
}

proc route_clock_hops {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set boxes [block_boxes]
    set halo [expr {round($::flow(macro_halo) * $micron) + [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set hops {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found dx dy
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
            lassign [$term getAvgXY] found sx sy
            if {![hop_blocked $boxes $dx $dy $sx $sy]} continue
            set lane [segment_hits_block $boxes $dx $dy $sx $dy]
            if {$lane eq ""} continue
            lassign $lane lx ly hx hy
            if {$dy > $ly && $dy < $hy && $sy > $ly && $sy < $hy} {
                lappend hops [list $term $dx $dy $sx $sy $lane]
            }
        }
    }
    foreach hop $hops {
        lassign $hop term dx dy sx sy lane
        lassign $lane lx ly hx hy
        set below [expr {$ly - $halo}]
        set above [expr {$hy + $halo}]
        set band [expr {abs($dy - $below) + abs($sy - $below) <= abs($dy - $above) + abs($sy - $above) ? $below : $above}]
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set name clkhop_[incr ::clock_hops]
        insert_buffer -buffer_cell $::clock(hop_buffer) -load_pins $pin -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($sx) / $micron}] [expr {double($band) / $micron}]]
        set corner ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set corner [get_pins "[[$other getInst] getName]/A"]
            }
        }
        set name clkhop_[incr ::clock_hops]
        insert_buffer -buffer_cell $::clock(hop_buffer) -load_pins $corner -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($dx) / $micron}] [expr {double($band) / $micron}]]
    }
    puts "clock hops across a lane: [llength $hops] routed around it"
    return [llength $hops]
}

# repeaters on long clock wires stay LVT like the rest of the tree
proc bound_clock_wires {} {
    global tech
    set fast [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $fast
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $::clock(max_wire)
    detailed_placement
    if {[route_clock_hops]} {
        detailed_placement
        estimate_parasitics -placement
        repair_clock_nets -max_wire_length $::clock(max_wire)
        detailed_placement
    }
    unset_dont_use $fast
    set_dont_use [get_lib_cells -quiet $tech(dont_use)]
    separate_registers
    estimate_parasitics -placement
}

# a net whose subtree holds a block pin, which only the lane branch has
proc clock_reaches_block {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        set output [$inst getFirstOutput]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            if {[clock_reaches_block [$output getNet]]} {
                return 1
            }
        }
    }
    return 0
}

# a late ungated leaf moves to the branch of its clock whose arrival, with
# the wire to the leaf, comes nearest the median group, and never later
# than the leaf's present input
proc move_late_leaves {clock lane_offset lateness} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set offsets [clock_offsets $clock 0.0 $lane_offset]
    set sorted [lsort -real [dict values $offsets]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set branches {}
    foreach net [sta::find_all_clk_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set masters {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend masters [[[$term getInst] getMaster] getName]
            }
        }
        if {![llength $masters] || [llength [lsearch -all -not -glob $masters BUF*]]} continue
        if {![clock_leaf_is_free [$driver getInst] $::clock(port)] || [clock_reaches_block $net]} continue
        set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
        set latency [clock_latency $pin]
        if {$latency eq ""} continue
        lassign [$driver getAvgXY] found x y
        lappend branches [list $net $x $y $latency]
    }
    set moved 0
    dict for {key offset} $offsets {
        if {$offset < $median + $lateness || [is_block_pin $key]} continue
        set pin [get_pins $key]
        set term [sta::sta_to_db_pin $pin]
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set arrival [clock_latency $pin]
        set wanted [expr {$arrival - ($offset - $median)}]
        lassign [$term getAvgXY] found x y
        set best ""
        set best_error 1e9
        foreach branch $branches {
            lassign $branch net bx by latency
            set estimate [expr {$latency + $::clock(wire_delay) * (abs($bx - $x) + abs($by - $y)) / double($micron)}]
            if {$estimate > $arrival - $lateness} continue
            if {abs($estimate - $wanted) < $best_error} {
                set best $net
                set best_error [expr {abs($estimate - $wanted)}]
            }
        }
        if {$best eq "" || $best eq [$term getNet]} continue
        $term disconnect
        $term connect $best
        incr moved
    }
    puts [format "clock %s: %d late leaves moved, median group %.1f ps" $clock $moved [expr {$median * 1e12}]]
}

# groups of a clock by the clock input of their gate, of their leaf buffer
# where none is gated, or of the lane. each group keeps its mean latency and
# the pins of its path up to the root.
proc clock_groups {clock} {
    global clock_path
    array unset clock_path
    sta::find_timing 1
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set latency [clock_latency $pin]
        if {$latency eq ""} continue
        set pins [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] pins]
        set start 2
        for {set i 1} {$i < [llength $pins] - 1} {incr i 2} {
            if {![is_clock_buffer [lindex $pins $i]]} {
                set start [expr {$i + 1}]
                break
            }
        }
        set key [get_full_name [lindex $pins $start]]
        dict lappend arrivals $key $latency
        if {![info exists clock_path($key)]} {
            set clock_path($key) [lrange $pins $start end]
        }
    }
    set groups {}
    dict for {key times} $arrivals {
        dict set groups $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    foreach inst [macro_instances] {
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
            if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
            if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
            set key [get_full_name $pin]
            set clock_path($key) [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] pins]
            dict set groups $key [clock_latency $pin]
        }
    }
    return $groups
}

# offsets from the target, for a lane against the lanes' own offset
proc clock_offsets {clock target lane_offset} {
    set offsets {}
    dict for {key latency} [clock_groups $clock] {
        if {[is_block_pin $key]} {
            set latency [expr {$latency - $lane_offset}]
        }
        dict set offsets $key [expr {$latency - $target}]
    }
    set values [dict values $offsets]
    puts [format "clock %s: %d groups, %.1f to %.1f ps from %.1f ps" $clock [dict size $offsets] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [expr {$target * 1e12}]]
    return $offsets
}

# the highest input pins whose every group below is early by more than the
# least amount, each with the smallest such earliness
proc clock_heads {offsets least} {
    global clock_path
    set below {}
    dict for {key offset} $offsets {
        foreach {pin output} $clock_path($key) {
            set name [get_full_name $pin]
            if {![dict exists $below $name] || $offset > [dict get $below $name]} {
                dict set below $name $offset
            }
        }
    }
    set heads {}
    dict for {key offset} $offsets {
        set pins $clock_path($key)
        for {set i [expr {([llength $pins] - 1) / 2 * 2}]} {$i >= 0} {incr i -2} {
            set name [get_full_name [lindex $pins $i]]
            if {-[dict get $below $name] > $least && ($i == 0 || [is_clock_buffer [lindex $pins [expr {$i - 1}]]])} {
                dict set heads $name [expr {-[dict get $below $name]}]
                break
            }
        }
    }
    return $heads
}

# an early subtree gets delay buffers ahead of its head
proc clock_delay {head count} {
    set pin [get_pins $head]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    for {set k 0} {$k < $count} {incr k} {
        set name clkdelay_[incr ::clock_delays]
        insert_buffer -buffer_cell $::clock(delay_buffer) -load_pins $pin -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
}

set clock_leaves 0
set clock_delays 0
set clock_hops 0
set clock(hop_buffer) BUFx12f_ASAP7_75t_L
set clock_names [lmap each [all_clocks] {get_name $each}]

# lane offsets
# a lane's clk pin counts with the latency of the lane's result registers,
# which launch the lane's longest paths at the top, into the merge rows.
# the view gives the earliest and the latest of the lane's registers at the
# slow corner (207 and 375 ps), where latencies are read, and the result
# registers come next to the latest. with the midpoint (290.9 ps), lane
# results reached the merge rows 70 to 90 ps after the top's register mean
# and set the routed top's worst setup path (-89.9 ps at SS), while the
# header paths into the lanes, which the later count takes from, had 100 ps
# or more to spare.
set clock(lane_latency_share) 1.0
set clock(balance_corner) SS
set view [open [block_view sid_lane $clock(balance_corner)]]
set text [read $view]
close $view
set pin_start [string first "pin(\"$clock(macro_pin)\")" $text]
set pin_end [string first "pin(" $text [expr {$pin_start + 1}]]
set pin_text [string range $text $pin_start [expr {$pin_end < 0 ? "end" : $pin_end}]]
set lane_latency {}
foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
    if {$pin_start < 0 || ![regexp $pattern $pin_text -> value]} {
        error "no $side clock tree path at $clock(macro_pin) in the $clock(balance_corner) view of sid_lane"
    }
    lappend lane_latency [expr {$value * 1e-12}]
}
foreach clock_name $clock_names {
    set lane_offset($clock_name) [expr {-([lindex $lane_latency 0] + $clock(lane_latency_share) * ([lindex $lane_latency 1] - [lindex $lane_latency 0]))}]
}
puts [format "lane latency %.1f ps" [expr {-$lane_offset(clk) * 1e12}]]

# long wires
# the builder hangs the ungated registers of the result strips on leaf
# branches that run up to 200 um over the lanes from the spine, which gave
# them up to 250 ps of slew. the repair then puts some repeaters over the
# lanes, and legalization moves those up to 70 um away, so the wires are
# bounded again once they are legal.
set clock(max_wire) 60
set clock(leaf_buffer) BUFx8_ASAP7_75t_L
bound_clock_wires

# late leaves
# the builder drove the north strip's ungated leaves beside the clk port
# from the west end of the spine, by a repeated wire of about 600 um, and
# they came 200 ps after the median group. leaves 60 ps or more after the
# median move to a nearer branch, and the wires are bounded again.
set clock(wire_delay) 0.9e-12
for {set pass 0} {$pass < 2} {incr pass} {
    foreach clock_name $clock_names {
        move_late_leaves $clock_name $lane_offset($clock_name) 60e-12
    }
    estimate_parasitics -placement
    detailed_placement
    bound_clock_wires
}

# groups to one arrival
# the builder balances each gated subtree against the ungated registers by
# the mean alone, and the repeated strip branches come 80 to 100 ps after
# the rest. a group is the registers under one clock gate, or under one
# ungated leaf buffer, or a lane. the latest group sets the target, and each
# pass delays every other subtree by the least earliness of the groups below
# its head, so that none is pushed past the target. the buffers are legal
# before each measurement.
set clock(delay_buffer) BUFx4_ASAP7_75t_L
set clock(delay_step) 24e-12
foreach clock_name $clock_names {
    set target [tcl::mathfunc::max {*}[dict values [clock_offsets $clock_name 0.0 $lane_offset($clock_name)]]]
    set offsets [clock_offsets $clock_name $target $lane_offset($clock_name)]
    for {set pass 0} {$pass < 4} {incr pass} {
        set added 0
        dict for {head earliness} [clock_heads $offsets [expr {0.5 * $clock(delay_step)}]] {
            set count [expr {round($earliness / $clock(delay_step))}]
            if {$count > 0} {
                clock_delay $head $count
                incr added $count
            }
        }
        if {!$added} break
        detailed_placement
        estimate_parasitics -placement
        set offsets [clock_offsets $clock_name $target $lane_offset($clock_name)]
    }
}
puts "clock tree: $clock_leaves leaf buffers and $clock_delays delay buffers added"

# long wires, once more
# repeaters that the bound placed over a lane were legalized into the
# channels on either side, and the wire between them went round the lane.
# one such wire of the routed top ran 90 um between its repeaters, with
# 364.6 ps of slew at SS, and clocked a grant copy 200 ps late at global
# route. every bound now routes such hops round the lane.
bound_clock_wires

# port budgets follow the new mean arrival
reread_constraints
estimate_parasitics -placement
