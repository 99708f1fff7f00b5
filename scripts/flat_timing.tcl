proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# summary of the reports written by the timing runs
if {[info exists ::env(FLAT_SUMMARY)]} {
    set categories {lanes crossing top}
    set rows {}
    set negative 0
    foreach report $::env(FLAT_REPORTS) {
        if {![file exists $report]} {
            error "missing report $report"
        }
        set handle [open $report]
        set text [read $handle]
        close $handle
        if {![regexp -line {^flat timing (\S+) (\S+)$} $text -> corner mode]} {
            error "$report has no title line"
        }
        set row [list $corner $mode]
        foreach check {setup hold} {
            set timed [regexp -line "^$check timed at $corner$" $text]
            if {$timed != ($check eq "hold" || $corner in {SS TT})} {
                error "$report is incomplete or from another run: $check [expr {$timed ? "timed" : "not timed"}] at $corner"
            }
            foreach category $categories {
                if {!$timed} {
                    lappend row -
                    continue
                }
                if {![regexp -line "^$check worst slack (\\S+) ps $category\$" $text -> slack]} {
                    error "$report gives no $check slack for $category"
                }
                if {$slack < 0} {
                    incr negative
                }
                lappend row $slack
            }
        }
        lappend rows $row
    }
    set format "%-6s %-6s %9s %9s %9s %9s %9s %9s"
    set handle [open $::env(FLAT_SUMMARY) w]
    puts $handle "flat timing, worst slack in ps by where the path runs"
    puts $handle ""
    puts $handle [format $format "" "" setup setup setup hold hold hold]
    puts $handle [format $format corner mode lanes crossing top lanes crossing top]
    foreach row $rows {
        puts $handle [format $format {*}$row]
    }
    puts $handle ""
    puts $handle "$negative figures negative"

    # the lane's own figures, for the difference that flat timing makes
    set lane_report $::env(FLAT_LANE_REPORT)
    puts $handle ""
    if {[file exists $lane_report]} {
        set lane [open $lane_report]
        set text [read $lane]
        close $lane
        set figures {}
        foreach line [regexp -all -inline -line {^(?:setup|hold) worst slack \S+ ps.*at \S+$} $text] {
            regexp {^(\S+) worst slack (\S+) ps.* at (\S+)$} $line -> check slack at
            lappend figures "$check $slack ps at $at"
        }
        if {![llength $figures]} {
            error "$lane_report gives no worst slack"
        }
        puts $handle "the lane alone ($lane_report, every path, flow constraints): [join $figures {, }]"
    } else {
        puts $handle "the lane alone: $lane_report not found"
    }
    close $handle
    set handle [open $::env(FLAT_SUMMARY)]
    puts -nonewline [read $handle]
    close $handle
    if {$negative && [info exists ::env(FLAT_STRICT)] && $::env(FLAT_STRICT)} {
        error "$negative worst slacks are negative"
    }
    exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set unannotated_max $::env(FLAT_UNANNOTATED_MAX)
set path_count $::env(FLAT_PATHS)
set sdc constraints/sid_engine/$mode.sdc
sta::set_thread_count $::env(FLAT_THREADS)

# inputs
set missing {}
foreach path [list build/tech/asap7.tcl $lane_netlist $top_netlist $lane_spef $top_spef $sdc] {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    error "missing inputs: [join $missing {, }]"
}
source build/tech/asap7.tcl
if {$corner ni $tech(corners)} {
    error "corner $corner is not one of $tech(corners)"
}

# the threshold voltages named by either level's set-up
proc level_vts {level} {
    set child [interp create]
    $child eval {source build/tech/asap7.tcl}
    $child eval [list source flow/$level/setup.tcl]
    set vts [$child eval {set flow(vts)}]
    interp delete $child
    return $vts
}
set vts [lsort -unique [concat [level_vts sid_lane] [level_vts sid_engine]]]

# libraries
# the kit's fast SLVT library times some outputs from themselves
sta::suppress_msg_id 1212
set libraries {}
foreach vt $vts {
    lappend libraries {*}$tech(lib,$corner,$vt)
}
# the SRAMs have a typical view only, which serves every corner
lappend libraries {*}$tech(macro_libs)
foreach library $libraries {
    if {![file readable $library]} {
        error "missing library $library"
    }
    read_liberty $library
}

# netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design sid_engine

# physical-only cells have no timing view and link as empty boxes. any
# other box with a connected pin would hide part of a path.
set boxed {}
foreach cell [get_cells -hierarchical *] {
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
        set pins [$cell pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] net] ne "NULL"} {
                lappend boxed [get_full_name $cell]
                break
            }
        }
        $pins finish
    }
}
if {[llength $boxed]} {
    error "[llength $boxed] connected cells have no timing view, first [lindex $boxed 0]"
}

set lanes [lmap cell [get_cells -filter "ref_name == sid_lane" *] {get_full_name $cell}]
if {![llength $lanes]} {
    error "no instance of sid_lane in $top_netlist"
}

# parasitics
sta::redirect_string_begin
read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}
set spef_log [sta::redirect_string_end]
set strays [regexp -all -line {^Warning.*not found} $spef_log]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
          -> unannotated listed partial]} {
    error "report_parasitic_annotation gave no counts"
}

# outputs that drive nothing, such as the tree's dummy loads, have no net to
# extract and are left out of the count
set dangling 0
foreach name [split [string trim $listed] \n] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL"} {
        error "report_parasitic_annotation names [string trim $name], which is not a pin"
    }
    set loads 0
    if {[$pin net] ne "NULL"} {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} {
                incr loads
            }
        }
        $connected finish
    }
    if {!$loads} {
        incr dangling
    }
}
if {[llength [split [string trim $listed] \n]] != $unannotated && $unannotated} {
    error "report_parasitic_annotation listed other than $unannotated unannotated drivers"
}
set unannotated [expr {$unannotated - $dangling}]

set handle [open $report w]
puts $handle "flat timing $corner $mode"
puts $handle "lane netlist $lane_netlist, parasitics $lane_spef on [llength $lanes] copies ([join $lanes { }])"
puts $handle "top netlist $top_netlist, parasitics $top_spef"
puts $handle "constraints $sdc"
puts $handle "unannotated drivers $unannotated (and $dangling that drive nothing), partially unannotated $partial, parasitics naming nothing $strays"
close $handle
if {$unannotated + $partial + $strays > $unannotated_max} {
    set handle [open $report a]
    puts $handle ""
    puts $handle [string range $spef_log 0 20000]
    puts $handle [string range $annotation 0 20000]
    close $handle
    error "[expr {$unannotated + $partial}] drivers lack parasitics and $strays parasitics name nothing, more than $unannotated_max (see $report)"
}

# constraints
# the clock is propagated before the constraints are read, so that the port
# budgets count from the mean clock arrival at the registers of both levels.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
    error $message
}
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_log]
if {[llength $unmatched]} {
    error "[llength $unmatched] constraints in $sdc match nothing"
}
set_propagated_clock [all_clocks]

# the registers that port budgets count from, now those of both levels
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    dict set references $clock [format "port budgets of %s count from %s, mean clock arrival at registers %.1f ps" \
        $clock $pin [mean_clock_arrival $clock]]
}

# registers that no clock reaches drop out of every figure below, so they
# are counted.
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
if {[regexp {There (?:is|are) (\d+) unclocked register} $unclocked -> count]} {
    set unclocked "register clock pins without a clock $count"
} elseif {[string trim $unclocked] eq ""} {
    set unclocked "register clock pins without a clock 0"
} else {
    error "check_setup printed what is not understood here: [string range $unclocked 0 200]"
}

# the top's constraints give every cell 5%, since its SRAMs sit behind the
# lane views that carry their 10%. timed flat, the SRAMs are leaf cells with
# a typical view only, so they take the lane's 10% here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# start and end points of each level
set lane_pattern "^([join $lanes |])/"
set lane_registers {}
set top_registers {}
foreach cell [all_registers -cells] {
    if {[regexp $lane_pattern [get_full_name $cell]]} {
        lappend lane_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set lane_cells [get_cells [lmap lane $lanes {string cat $lane /*}]]
set top_cells [get_cells -filter "ref_name != sid_lane" *]
set boundary [get_pins [lmap lane $lanes {string cat $lane /*}]]

# where the data part of a path runs: a lane's name, top, or crossing
proc path_region {path_end} {
    global lane_pattern
    set path [$path_end path]
    set start [[$path start_path] pin]
    set regions {}
    foreach pin [$path pins] {
        if {[regexp $lane_pattern [get_full_name $pin] -> lane]} {
            dict set regions $lane 1
        } else {
            dict set regions top 1
        }
        if {$pin eq $start} break
    }
    if {[dict size $regions] == 1} {
        return [dict keys $regions]
    }
    return crossing
}

# the worst paths of one category, worst first. a path end lives only until
# the next search, so its slack, end points and report are read here.
proc category_paths {check category} {
    global lane_registers lane_cells top_registers top_cells boundary path_count
    switch $category {
        lanes { set points [list -from $lane_registers -to $lane_cells] }
        crossing { set points [list -through $boundary] }
        top { set points [list -from [concat $top_registers [all_inputs]] -to [concat $top_cells [all_outputs]]] }
    }
    set found {}
    foreach path_end [find_timing_paths -path_delay $check {*}$points \
                          -group_path_count $path_count -endpoint_path_count 1] {
        set region [path_region $path_end]
        switch $category {
            lanes { set kept [expr {$region ni {top crossing}}] }
            crossing { set kept 1 }
            top { set kept [expr {$region eq "top"}] }
        }
        if {$kept} {
            lappend found [list [$path_end slack] $path_end]
        }
    }
    set found [lsort -real -index 0 $found]
    if {![llength $found]} {
        return {}
    }
    set lines {}
    foreach entry [lrange $found 0 9] {
        lassign $entry slack path_end
        set start [[[$path_end path] start_path] pin]
        lappend lines [format "%9s ps  %s -> %s" [ps $slack] [get_full_name $start] [get_full_name [$path_end pin]]]
    }
    sta::redirect_string_begin
    sta::report_path_end [lindex $found 0 1]
    set text [sta::redirect_string_end]
    return [list [lindex $found 0 0] $lines $text]
}

set checks {}
if {$corner in {SS TT}} {
    lappend checks setup
}
lappend checks hold
set categories {lanes crossing top}
set titles {lanes "inside lanes" crossing "across the lane boundary" top "inside the top"}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_no_split 0

set worst {}
foreach check $checks {
    foreach category $categories {
        set result [category_paths [expr {$check eq "setup" ? "max" : "min"}] $category]
        if {![llength $result]} {
            error "no $check path [dict get $titles $category] among the worst $path_count of each group"
        }
        dict set worst $check $category $result
    }
}

set handle [open $report a]
foreach {clock label} $references {
    puts $handle $label
}
puts $handle $unclocked
foreach check $checks {
    puts $handle "$check timed at $corner"
    foreach category $categories {
        puts $handle "$check worst slack [ps [lindex [dict get $worst $check $category] 0]] ps $category"
    }
}
foreach check $checks {
    foreach category $categories {
        lassign [dict get $worst $check $category] slack lines text
        puts $handle ""
        puts $handle "== $check, paths [dict get $titles $category], worst [llength $lines] endpoints"
        puts $handle [join $lines \n]
    }
}
foreach check $checks {
    foreach category $categories {
        puts $handle ""
        puts $handle "== $check, worst path [dict get $titles $category]"
        puts -nonewline $handle [lindex [dict get $worst $check $category] 2]
    }
}
close $handle

set handle [open $report]
puts [join [lrange [split [read $handle] \n] 0 15] \n]
close $handle
