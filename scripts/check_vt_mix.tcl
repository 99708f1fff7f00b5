proc fail {message} {
    puts "vt_mix: FAIL, $message"
    exit 1
}

foreach name {VT_INPUT VT_SLVT_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set input $::env(VT_INPUT)
set slvt_max $::env(VT_SLVT_MAX)
if {![file exists $input] || [file size $input] == 0} { fail "missing or empty $input" }
if {![file exists build/tech/asap7.tcl]} { fail "missing build/tech/asap7.tcl" }
source build/tech/asap7.tcl
suppress_message ORD 2011

# database, or netlist on the kit's views
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    set handle [open $input]
    set modules [regexp -all -inline -line {^\s*module\s+([A-Za-z_][\w$]*)} [read $handle]]
    close $handle
    if {[info exists ::env(VT_TOP)] && $::env(VT_TOP) ne ""} {
        set top $::env(VT_TOP)
    } elseif {[llength $modules] == 2} {
        set top [lindex $modules 1]
    } else {
        fail "$input holds [expr {[llength $modules] / 2}] modules, set VT_TOP"
    }
    read_verilog $input
    link_design $top
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $input" }

# count by vt
set count [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set macros 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        incr physical
        continue
    }
    switch -regexp -matchvar flavour -- [$master getName] {
        {_ASAP7_75t_L$} { dict incr count LVT }
        {_ASAP7_75t_R$} { dict incr count RVT }
        {_ASAP7_75t_SL$} { dict incr count SLVT }
        {_ASAP7_75t_SRAM$} { dict incr count SRAM }
        default { fail "no vt flavour in cell [$master getName] ([$inst getName])" }
    }
}

set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} { fail "no standard cells in $input" }
set line "vt_mix: $input: $cells cells"
dict for {vt number} $count {
    append line [format " %s %d (%.2f%%)" $vt $number [expr {100.0 * $number / $cells}]]
}
puts $line
puts "vt_mix: $macros macros and $physical tap and fill cells not counted"

set slvt [expr {100.0 * [dict get $count SLVT] / $cells}]
if {$slvt > $slvt_max} {
    fail [format "SLVT is %.2f%% of cells, above %s%%" $slvt $slvt_max]
}
puts [format "vt_mix: PASS, SLVT %.2f%% of at most %s%%" $slvt $slvt_max]
