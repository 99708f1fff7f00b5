# threshold-voltage swaps on the top's cells, chosen on flat timing of the
# top with every lane as its routed netlist. a swap keeps the cell's layout,
# so the routed wires and their extraction stand.
set corner $::env(FLAT_CORNER)
set swaps_in $::env(FLAT_SWAPS_IN)
set swaps_out $::env(FLAT_SWAPS_OUT)
set target $::env(FLAT_TARGET)
set hold_floor $::env(FLAT_HOLD_FLOOR)
set max_swaps $::env(FLAT_MAX_SWAPS)
sta::set_thread_count $::env(FLAT_THREADS)
source build/tech/asap7.tcl

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# libraries, netlists and parasitics
sta::suppress_msg_id 1212
foreach vt $tech(vts) {
    foreach library $tech(lib,$corner,$vt) {
        read_liberty $library
    }
}
foreach library $tech(macro_libs) {
    read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sid_engine
set lanes [lmap cell [get_cells -filter "ref_name == sid_lane" *] {get_full_name $cell}]
if {![llength $lanes]} {
    error "no instance of sid_lane in $::env(FLAT_TOP_NETLIST)"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# port budgets count from the registers of both levels, as in flat timing
set ::clock_tree_built 1
read_sdc constraints/sid_engine/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# swaps of an earlier session
set swapped [dict create]
if {$swaps_in ne ""} {
    set handle [open $swaps_in]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 2} {
            error "$swaps_in: line not understood: $line"
        }
        lassign $line name master
        set cell [get_cells $name]
        set library_cell [get_lib_cells */$master]
        if {![llength $cell] || ![llength $library_cell]} {
            error "$swaps_in: $name or $master not found"
        }
        dict set swapped $name [list [get_property $cell ref_name] $master]
        replace_cell $cell $library_cell
    }
    close $handle
}
puts "flat swap: [dict size $swapped] swaps read at $corner"

set lane_pattern "^([join $lanes |])/"
set dont_use [dict create]
foreach name $tech(dont_use) {
    dict set dont_use $name 1
}

# the fastest flavour of a top cell on a data path, or nothing
proc faster_master {cell} {
    global lane_pattern dont_use
    set name [get_full_name $cell]
    if {[regexp $lane_pattern $name]} {
        return ""
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        return ""
    }
    set faster ${stem}SL
    if {[dict exists $dont_use $faster] || ![llength [get_lib_cells -quiet */$faster]]} {
        return ""
    }
    return $faster
}

# the data part of a path, start point included
proc data_cells {path_end} {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set cells {}
    foreach pin [$path pins] {
        lappend cells [get_cells -of_objects $pin]
        if {$pin eq $start} break
    }
    return $cells
}

# setup: every top cell on a path under the target takes the fast flavour
if {$corner eq "SS"} {
    for {set round 1} {$round <= 20} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $target]
        set added 0
        set open 0
        foreach path_end $ends {
            set cells [data_cells $path_end]
            set in_top 0
            foreach cell $cells {
                if {![regexp $lane_pattern [get_full_name $cell]]} {
                    set in_top 1
                }
            }
            if {!$in_top} continue
            incr open
            foreach cell $cells {
                set faster [faster_master $cell]
                if {$faster eq "" || [dict size $swapped] >= $max_swaps} continue
                set name [get_full_name $cell]
                dict set swapped $name [list [get_property $cell ref_name] $faster]
                replace_cell $cell [get_lib_cells */$faster]
                incr added
            }
        }
        puts "flat swap: round $round, $open paths of the top under $target ps, $added swaps"
        if {!$added} break
    }
}

# hold: a swap on a path under the floor is taken back. slacks are read
# from the pins, since find_timing_paths -to a register whose inputs come
# only from the other clock stopped sta with a segmentation fault.
if {$corner eq "FF"} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set undone 0
    dict for {name entry} $swapped {
        lassign $entry original faster
        set cell [get_cells $name]
        set pins [get_pins -of_objects $cell -filter "direction == output"]
        # a register's own hold check changes with its flavour too
        if {[dict exists $registers $name]} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[regexp {/(D|SI)$} [get_full_name $pin]]} {
                    lappend pins $pin
                }
            }
        }
        set worst ""
        foreach pin $pins {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst < $hold_floor} {
            replace_cell $cell [get_lib_cells */$original]
            dict unset swapped $name
            incr undone
            puts [format "flat swap: %s back to %s, hold %.1f ps" $name $original $worst]
        }
    }
    puts "flat swap: $undone swaps taken back at FF"
}

# figures after the swaps
foreach {check delay} {setup max hold min} {
    if {$check eq "setup" && $corner eq "FF"} continue
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    puts "flat swap: $check worst slack [ps [$worst slack]] ps at $corner with [dict size $swapped] swaps"
    sta::report_path_end $worst
}

set handle [open $swaps_out w]
dict for {name entry} $swapped {
    puts $handle [list $name [lindex $entry 1]]
}
close $handle
