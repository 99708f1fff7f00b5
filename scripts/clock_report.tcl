set level $::env(CLOCK_LEVEL)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_ODB)
set spef $::env(CLOCK_SPEF)
set sdc $::env(CLOCK_SDC)
set report $::env(CLOCK_REPORT)
set_thread_count $::env(CLOCK_THREADS)

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# inputs
set inputs [list build/tech/asap7.tcl flow/$level/setup.tcl $database $sdc]
if {$spef ne ""} {
    lappend inputs $spef
}
set missing {}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    error "missing inputs: [join $missing {, }]"
}
source build/tech/asap7.tcl
source flow/$level/setup.tcl

# libraries
# the kit's fast SLVT library times some outputs from themselves
suppress_message STA 1212
set libraries {}
foreach vt $flow(vts) {
    lappend libraries {*}$tech(lib,$corner,$vt)
}
# a level with blocks reads their views of this corner
if {[info exists flow(blocks)]} {
    foreach block $flow(blocks) {
        lappend libraries $flow(block_views)/${block}_$corner.lib
    }
} else {
    lappend libraries {*}$tech(macro_libs)
}
foreach library $libraries {
    if {![file readable $library]} {
        error "missing library $library"
    }
    read_liberty $library
}

read_db $database
source $tech(rc)
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef $spef
    set parasitics "from $spef"
}

# constraints
# a clock slew limit is recorded as the SDC sets it
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set ::clock_slew_limit [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
sta::find_timing 1

# the clock and the latency of its edge that makes a pin rise, midway
# between early and late, or nothing where no clock arrives
proc arrival {pin} {
    if {![sta::is_clock $pin]} {
        return {}
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return {}
        }
        if {![regexp {(\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
            error "no propagated clock in the arrival at [get_full_name $pin]: [$path tag]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# the nearest cell above a pin on its clock path that is neither a buffer
# nor an inverter
proc clock_gate {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    foreach other [lrange [$path pins] 1 end] {
        set instance [$other instance]
        if {$instance eq "NULL"} continue
        set cell [$instance liberty_cell]
        if {$cell ne "NULL" && ![$cell is_buffer] && ![$cell is_inverter]} {
            return [get_full_name $instance]
        }
    }
    return ungated
}

set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [$inst getName] 1
    }
}

# register clock pins by clock
set registers {}
set gates {}
set register_slew 0
set register_slew_pin ""
foreach pin [all_registers -clock_pins] {
    if {[dict exists $blocks [get_full_name [$pin instance]]]} continue
    set found [arrival $pin]
    if {![llength $found]} continue
    lassign $found clock time
    dict lappend registers $clock $time
    dict lappend gates $clock [clock_gate $pin] $time
    set slew [get_property $pin slew_max]
    if {$slew > $register_slew} {
        set register_slew $slew
        set register_slew_pin [get_full_name $pin]
    }
}
if {![dict size $registers]} {
    error "no register clock pin is reached by a propagated clock"
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![$clock is_virtual] && ![dict exists $registers $name]} {
        error "clock $name reaches no register clock pin"
    }
}

# clock pins of blocks and macros
set block_pins {}
foreach name [dict keys $blocks] {
    foreach term [[[ord::get_db_block] findInst $name] getITerms] {
        set pin [sta::find_pin $name/[[$term getMTerm] getName]]
        if {$pin eq "NULL" || ![$term isInputSignal] || ![sta::is_clock $pin]} continue
        set found [arrival $pin]
        if {[llength $found]} {
            lappend block_pins [get_full_name $pin] {*}$found
        }
    }
}

# slew on every pin of the clock nets
set worst_slew 0
set worst_slew_pin ""
foreach net [sta::find_all_clk_nets] {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    foreach term [$net getBTerms] {
        lappend pins [sta::find_pin [$term getName]]
    }
    foreach pin $pins {
        if {$pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
}

set handle [open $report a]
if {[tell $handle] == 0} {
    puts $handle "clock tree of $level at $stage, [file tail $sdc] constraints, parasitics $parasitics"
    puts $handle "arrivals are clock latency at the pin, midway between early and late, in ps"
}
puts $handle ""
puts $handle "== $corner"
dict for {clock times} $registers {
    set sorted [lsort -real $times]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    puts $handle [format "clock %s, %d registers: insertion min %s, mean %s, max %s, skew %s" \
        $clock [llength $times] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]

    set spreads {}
    set grouped [dict create]
    foreach {gate time} [dict get $gates $clock] {
        dict lappend grouped $gate $time
    }
    dict for {gate members} $grouped {
        set members [lsort -real $members]
        lappend spreads [list [expr {[lindex $members end] - [lindex $members 0]}] [llength $members] $gate]
    }
    set spreads [lsort -real -decreasing -index 0 $spreads]
    puts $handle [format "clock %s, %d gate groups (ungated registers as one), widest spreads:" $clock [llength $spreads]]
    foreach entry [lrange $spreads 0 4] {
        lassign $entry spread count gate
        puts $handle [format "  %8s  %5d registers  %s" [ps $spread] $count $gate]
    }
}
if {[llength $block_pins]} {
    puts $handle "clock pins of macros and blocks, and their offset from the register mean:"
    foreach {pin clock time} $block_pins {
        puts $handle [format "  %8s  %+8.1f  %s (%s)" [ps $time] [expr {($time - [dict get $means $clock]) * 1e12}] $pin $clock]
    }
} else {
    puts $handle "no macro or block clock pin"
}
puts $handle [format "worst slew at a register clock pin %.1f ps at %s" $register_slew $register_slew_pin]
if {$clock_slew_limit eq ""} {
    puts $handle [format "worst slew on the clock tree %.1f ps at %s, the SDC sets no clock slew limit" $worst_slew $worst_slew_pin]
} else {
    puts $handle [format "worst slew on the clock tree %.1f ps at %s, limit %s ps from the SDC%s" $worst_slew $worst_slew_pin \
        $clock_slew_limit [expr {$worst_slew > $clock_slew_limit ? ", exceeded" : ""}]]
}
close $handle
