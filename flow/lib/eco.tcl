source flow/lib/common.tcl
source flow/lib/fill.tcl
source flow/lib/hold.tcl
source flow/$level/route.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
source flow/$level/eco.tcl
open_stage $from

# timing on the routed wires, extracted as at the final stage. extraction
# drops the router's patches and so breaks nets, so it runs in a session of
# its own.
set spef $build/${stage}_routed.spef
exec env LEVEL=$level STAGE=$from SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl \
    >& $build/logs/${stage}_extract.log
read_spef $spef
reread_constraints
read_spef $spef
report_stage ${stage}_routed

# cells and nets as routed, to find the nets that the repairs touch. the
# resizer keeps a net's wire when it moves the net's pins, and a buffer that
# it inserts and removes again leaves the cells as they were.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_state {net} {
    set terms [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
    lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $terms]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets_before [$net getName] [net_state $net]
    }
}

remove_fillers
global_route -start_incremental

# clock sinks far from their driver
# the obstruction-aware tree moved a few buffers off the SRAMs, and their
# farthest flops, up to 80 um away, broke the clock-pin slew limit. such
# flops get a repeater of their own at their centre. placed halfway, the
# repeater landed on the policy table, was legalized 53 um from its flops and
# left them at 80.6 ps. buffers, gates and SRAMs are left alone: a repeater
# ahead of a subtree moved 959 endpoints into hold violation.
if {[info exists eco(clock_reach)]} {
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($eco(clock_reach) * $micron)}]
    set repeaters 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getBBox]
            }
        }
        if {$driver eq ""} continue
        set far {}
        set sum_x 0
        set sum_y 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            set register 0
            foreach pattern $eco(clock_sinks) {
                if {[string match $pattern $master]} {
                    set register 1
                }
            }
            if {!$register} continue
            set box [[$term getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - [$driver xMin]) + abs($y - [$driver yMin]) > $reach} {
                lappend far [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "name == [[$term getMTerm] getName]"]
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {[llength $far] == 0} continue
        set location [list [expr {$sum_x / [llength $far] / double($micron)}] [expr {$sum_y / [llength $far] / double($micron)}]]
        insert_buffer -buffer_cell $eco(clock_buffer) -net [get_nets [$net getName]] -load_pins $far \
            -location $location -buffer_name clock_reach_$repeaters -net_name clock_reach_net_$repeaters
        puts "eco: clock repeater on [$net getName] for [llength $far] sinks"
        incr repeaters
    }
    puts "eco: $repeaters clock repeaters"
}

# macro clock delays
# a macro whose inputs come from the ports gets its clock later by a chain of
# delay buffers at its clock pin, where its outputs have the slack
if {[info exists eco(clock_delays)]} {
    set micron [$block getDbUnitsPerMicron]
    set delays 0
    foreach {pin count} $eco(clock_delays) {
        set term [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$term getAvgXY] found x y
        for {set k 0} {$k < $count} {incr k} {
            set name eco_clock_delay_[incr delays]
            insert_buffer -buffer_cell $eco(delay_buffer) -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        }
    }
    puts "eco: $delays clock delay buffers"
}

# useful skew for named registers, counted from the extracted slacks before
# any change: a register whose input misses setup while its outputs have
# slack gets delay buffers at its clock pin, as many as its input needs and
# its outputs and its input's hold allow, each taken as step ps
proc skew_named_registers {patterns setup_margin hold_margin step max_count buffer} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set plan {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set d [get_pins -of_objects $cell -filter "name == D"]
            set clock [get_pins -of_objects $cell -filter "name == CLK"]
            if {[llength $d] != 1 || [llength $clock] != 1} continue
            set setup [get_property $d slack_max]
            set hold [get_property $d slack_min]
            if {$setup eq "" || $setup >= $setup_margin} continue
            set out_slack {}
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if {$slack ne ""} {
                    lappend out_slack $slack
                }
            }
            if {![llength $out_slack]} continue
            set out [tcl::mathfunc::min {*}$out_slack]
            set need [expr {int(ceil(($setup_margin - $setup) / double($step)))}]
            set room [expr {int(floor(($out - $setup_margin) / double($step)))}]
            set hold_room [expr {int(floor(($hold - $hold_margin) / double($step)))}]
            set count [expr {min($need, $room, $hold_room, $max_count)}]
            if {$count > 0} {
                lappend plan $clock $count
            }
            puts [format "eco: skew %s setup %.1f ps, outputs %.1f ps, hold %.1f ps: %d of %d buffers" \
                [get_full_name $cell] $setup $out $hold [expr {max($count, 0)}] $need]
        }
    }
    set added 0
    foreach {clock count} $plan {
        set term [sta::sta_to_db_pin $clock]
        lassign [$term getAvgXY] found x y
        for {set k 0} {$k < $count} {incr k} {
            set name eco_skew_[incr added]
            insert_buffer -buffer_cell $buffer -load_pins $clock -buffer_name $name -net_name ${name}_net \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        }
    }
    puts "eco: $added skew buffers at [expr {[llength $plan] / 2}] registers"
    return $added
}

if {[info exists eco(skew_registers)]} {
    skew_named_registers {*}$eco(skew_registers)
}

# clock drivers
# a clock buffer whose loads miss the clock-pin slew limit is replaced by a
# stronger one of the same footprint class
if {[info exists eco(clock_cells)]} {
    foreach {name master} $eco(clock_cells) {
        replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
    }
}

# long nets whose far loads come near the transition limit on the extracted
# wires. the far loads, those beyond half the distance of the farthest from
# the driver, get a buffer of their own at their centre; a net with one load
# gets a stronger driver where it is a buffer. the repair_design of earlier
# rounds timed its new nets without their extraction (EST-0027), so these
# nets are found and split here by their extracted slew.
proc split_slow_nets {threshold buffer strong limit} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        # only nets of 20 um or more are read
        set xs {}
        set ys {}
        foreach term [concat [list $driver] $loads] {
            lassign [[$term getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span < 20 * $micron} continue
        set worst 0.0
        foreach term $loads {
            set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
            if {$pin eq ""} continue
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst > $threshold} {
            lappend found [list $net $driver $loads $worst]
        }
    }
    if {[llength $found] > $limit} {
        error "eco: [llength $found] nets over $threshold ps of slew, more than the $limit that the split is meant for"
    }
    set split 0
    set sized 0
    foreach entry $found {
        lassign $entry net driver loads worst
        lassign [$driver getAvgXY] ok dx dy
        set far {}
        set distances {}
        foreach term $loads {
            lassign [$term getAvgXY] ok x y
            lappend distances [list $term [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
        }
        set reach [tcl::mathfunc::max {*}[lmap d $distances {lindex $d 1}]]
        set sum_x 0
        set sum_y 0
        foreach d $distances {
            lassign $d term distance x y
            if {$distance > 0.5 * $reach} {
                lappend far [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
                incr sum_x $x
                incr sum_y $y
            }
        }
        set master [[$driver getInst] getMaster]
        if {[llength $loads] > 1 && [llength $far] > 0} {
            set location [list [expr {$sum_x / [llength $far] / double($micron)}] [expr {$sum_y / [llength $far] / double($micron)}]]
            # a far load alone gets its buffer halfway from the driver: at the
            # load, the rest of the net still ran the whole way to the new
            # buffer, whose input then read 320.07 ps (sid_engine_eco_pads2)
            if {[llength $far] == 1} {
                set location [list [expr {($sum_x + $dx) / 2.0 / $micron}] [expr {($sum_y + $dy) / 2.0 / $micron}]]
            }
            insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $far \
                -location $location -buffer_name slew_split_$split -net_name slew_split_net_$split
            puts [format "eco: %s (%.1f ps, %d loads) split, %d far loads on slew_split_%d" \
                [$net getName] $worst [llength $loads] [llength $far] $split]
            incr split
        } elseif {[string match BUF* [$master getName]] && [$master getName] ne $strong} {
            puts [format "eco: %s (%.1f ps, one load) driver %s from %s to %s" \
                [$net getName] $worst [[$driver getInst] getName] [$master getName] $strong]
            replace_cell [get_cells [[$driver getInst] getName]] [lindex [get_lib_cells $strong] 0]
            incr sized
        } else {
            puts [format "eco: %s (%.1f ps) left, driven by %s" [$net getName] $worst [$master getName]]
        }
    }
    puts "eco: [llength $found] nets over $threshold ps of slew, $split split, $sized drivers made stronger"
}

# delay cells ahead of named hold endpoints, counted from the extracted
# slacks before any insertion. a net whose pins change loses its extracted
# parasitics in this session and is timed without wire (EST-0027), so the
# slacks read after each insertion leave out the wire ahead of the new cell:
# on the routed top, cells placed one a pass on those readings left 153 header
# endpoints short of setup once extracted (sid_engine_eco_pads2). each cell
# is taken to cost setup_cost ps of setup and give hold_gain ps of hold at
# the corner that binds, as measured on the extracted top.
proc pad_counted_hold_endpoints {patterns hold_target setup_margin cell setup_cost hold_gain max_cells} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $pattern]
    }
    if {![llength $pins]} {
        error "no pin matches $patterns"
    }
    set plan {}
    set short 0
    foreach pin $pins {
        # a pin whose cells were taken out this round keeps its reading
        if {[info exists ::trimmed_pins] && [get_full_name $pin] in $::trimmed_pins} continue
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || $hold >= $hold_target} continue
        set need [expr {int(ceil(($hold_target - $hold) / double($hold_gain)))}]
        set room [expr {int(floor(($setup - $setup_margin) / double($setup_cost)))}]
        set count [expr {min($need, $room, $max_cells)}]
        if {$count < $need} {
            incr short
        }
        if {$count > 0} {
            lappend plan $pin $count
        }
    }
    set inserted 0
    foreach {pin count} $plan {
        for {set k 0} {$k < $count} {incr k} {
            set name holdpad_[incr ::hold_pads]
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
            incr inserted
        }
    }
    puts "hold padding: $inserted delay cells ahead of [expr {[llength $plan] / 2}] of [llength $pins] pins,\
        $short of them short of $hold_target ps for their setup"
    return $inserted
}

# delay cells taken out again ahead of named endpoints that miss setup
# while their hold has more than it needs, counted from the extracted slacks
# before any change. a delay cell whose own output net is short is taken out
# (its delay at each corner within ratio of the chain's shortest), so that
# the cell ahead of it then drives a net of about the same load, and the
# endpoint is taken to gain that cell's delay at the slow corner and lose it
# at the fast one. cells come out one at a time, as long as the endpoint's
# setup is under setup_target and its hold stays at hold_floor or more. on
# the routed top, counted padding left 102 spare-entry and 69 header
# endpoints short of setup by up to 33.6 ps at SS with 23.9 to 34.4 ps of
# hold at FF (sid_engine_eco_pads3): cells legalized away from their
# endpoints drove longer wires than the cell that the count was measured on.
proc trim_hold_pads {patterns setup_target hold_floor ratio} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $pattern]
    }
    if {![llength $pins]} {
        error "no pin matches $patterns"
    }
    set removals {}
    set ::trimmed_pins {}
    set endpoints 0
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "" || $hold eq "" || $setup >= $setup_target || $hold < $hold_floor} continue
        # the chain of delay cells ahead of the pin, each with one load
        set chain {}
        set load $pin
        while 1 {
            set net [get_nets -of_objects $load]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            if {![string match holdpad_* [get_full_name $cell]]} break
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set slow {}
            set fast {}
            foreach edge {rise fall} {
                set times {}
                foreach side {max min} {
                    foreach end [list $driver $input] {
                        lappend times [get_property $end arrival_${side}_$edge]
                    }
                }
                if {"" in $times} {
                    error "eco: no arrival at [get_full_name $cell] for its $edge edge"
                }
                lassign $times out_max in_max out_min in_min
                lappend slow [expr {$out_max - $in_max}]
                lappend fast [expr {$out_min - $in_min}]
            }
            # the smaller gain at the slow corner, the larger loss at the fast
            lappend chain [list [get_full_name $cell] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$fast]]
            set load $input
        }
        if {![llength $chain]} continue
        set shortest [tcl::mathfunc::min {*}[lmap entry $chain {lindex $entry 2}]]
        set taken 0
        foreach entry $chain {
            lassign $entry name slow fast
            if {$setup >= $setup_target} break
            if {$fast > $ratio * $shortest || $hold - $fast < $hold_floor} continue
            lappend removals $name
            set setup [expr {$setup + $slow}]
            set hold [expr {$hold - $fast}]
            incr taken
        }
        if {$taken} {
            lappend ::trimmed_pins [get_full_name $pin]
            incr endpoints
            puts [format "eco: trim %s: %d of %d delay cells out, setup taken to %.1f ps, hold to %.1f ps" \
                [get_full_name $pin] $taken [llength $chain] $setup $hold]
        }
    }
    # each cell is taken out by hand: its loads move to its input net, and the
    # cell and its output net are destroyed. remove_buffers merges the two
    # nets' global routes, and on the first round's routed top that stopped
    # with GRT-0703 (no segment at the pin position); moved pins only mark
    # their nets for the incremental global route.
    set block [ord::get_db_block]
    foreach name $removals {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: delay cell $name not found"
        }
        set input ""
        set output ""
        foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL" || [$term getSigType] ni {SIGNAL CLOCK}} continue
            if {[$term isInputSignal]} {
                set input $term
            } elseif {[$term isOutputSignal]} {
                set output $term
            }
        }
        if {$input eq "" || $output eq ""} {
            error "eco: delay cell $name has no input or output net"
        }
        set source [$input getNet]
        set sink [$output getNet]
        if {[llength [$sink getBTerms]]} {
            error "eco: delay cell $name drives a port"
        }
        set loads {}
        foreach term [$sink getITerms] {
            if {$term ne $output} {
                lappend loads $term
            }
        }
        $input disconnect
        $output disconnect
        foreach term $loads {
            $term disconnect
            $term connect $source
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $sink
    }
    set left 0
    foreach name $removals {
        if {[$block findInst $name] ne "NULL"} {
            incr left
        }
    }
    if {$left} {
        error "eco: $left of [llength $removals] delay cells were not removed"
    }
    puts "eco: [llength $removals] delay cells taken out ahead of $endpoints endpoints"
    return [llength $removals]
}

if {[info exists eco(hold_trim)]} {
    trim_hold_pads {*}$eco(hold_trim)
}

if {[info exists eco(slew_split)]} {
    split_slow_nets {*}$eco(slew_split)
}

# drivers of named pins given another master: a hold endpoint whose setup
# is too short for its delay cells gets it from a stronger driver first
if {[info exists eco(drivers)]} {
    foreach {pin master} $eco(drivers) {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "eco: no single driver of $pin"
        }
        set cell [get_cells -of_objects $driver]
        puts "eco: [get_full_name $cell] ([get_property $cell ref_name]) driving $pin made $master"
        replace_cell $cell [lindex [get_lib_cells $master] 0]
    }
}

# hold buffers are barred from the slew and setup repairs, which used one as
# a 56 um repeater
if {![info exists eco(repair)] || $eco(repair)} {
    if {![info exists eco(repair_design)] || $eco(repair_design)} {
        repair_design -slew_margin $tech(slew_margin) -cap_margin $tech(cap_margin)
    }
    set setup_options [expr {[info exists eco(setup_options)] ? $eco(setup_options) : {}}]
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 {*}$setup_options
    # the hold repair may take setup down to its own margin, where a level
    # names one
    set hold_setup_margin [expr {[info exists eco(hold_setup_margin)] ? $eco(hold_setup_margin) : $eco(setup_margin)}]
    # named hold endpoints are padded on a branch of their own ahead of the
    # repair, as at the tree and global route (flow/lib/hold.tcl). where the
    # level gives the cost of one delay cell, the cells are counted from the
    # extracted slacks before any insertion (pad_counted_hold_endpoints).
    if {[info exists eco(hold_pads)] && [info exists eco(hold_pad_costs)]} {
        pad_counted_hold_endpoints $eco(hold_pads) $eco(hold_pad_margin) $hold_setup_margin \
            $flow(hold_pad_cell) {*}$eco(hold_pad_costs)
    } elseif {[info exists eco(hold_pads)]} {
        pad_hold_endpoints $eco(hold_pads) $eco(hold_pad_margin) $hold_setup_margin $flow(hold_pad_cell) 8
    }
    unset_dont_use [get_lib_cells $tech(hold_buffers)]
    repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $hold_setup_margin
}

# only new and changed cells move
set frozen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend frozen $inst
    }
}
detailed_placement
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}

# wires of every net that changed its pins or has a pin on a new, moved or
# resized cell are routed again
set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "eco: [dict size $touched] nets touched, $removed routed nets cleared"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${stage}_congestion.rpt
write_db $build/${stage}_guided.odb

# detailed routing runs in sessions of their own (flow/lib/eco_route.tcl).
# each attempt that stops with DRT-1231 adds its pins, whose nets are then
# cleared too; the last attempt clears every wire and keeps the guides.
set clear_pins [expr {[info exists eco(clear_pins)] ? $eco(clear_pins) : {}}]
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $build/logs/${stage}_route_$attempt.log
    set clear_all [expr {$attempt == $attempts}]
    set failed [catch {exec env LEVEL=$level ECO_TO=$stage ECO_CLEAR_PINS=$clear_pins ECO_CLEAR_ALL=$clear_all \
        openroad -no_init -exit flow/lib/eco_route.tcl >& $log} message]
    if {!$failed} break
    set handle [open $log]
    set text [read $handle]
    close $handle
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $found] == 0} {
        error "eco: detailed route attempt $attempt failed without DRT-1231, see $log"
    }
    foreach {match pin} $found {
        lappend clear_pins $pin
    }
    puts "eco: attempt $attempt stopped with DRT-1231 at [lmap {m p} $found {set p}]"
}
if {$failed} {
    error "eco: detailed route failed in $attempts attempts, see $log"
}
file delete $build/${stage}_guided.odb

set handle [open $build/reports/$stage.rpt w]
puts $handle "stage $stage"
puts $handle "nets touched [dict size $touched], routed nets cleared $removed"
puts $handle "detailed route attempts $attempt, pins whose nets were cleared for access: [llength $clear_pins]"
set route_report [open $build/reports/${stage}_route.rpt]
puts -nonewline $handle [read $route_report]
close $route_report
close $handle
