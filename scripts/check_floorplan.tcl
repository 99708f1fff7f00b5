set faults 0

proc fault {message} {
    global faults
    puts "floorplan: $message"
    incr faults
}

proc fail {message} {
    puts "floorplan: FAIL, $message"
    exit 1
}

foreach name {PLAN_ODB PLAN_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set odb $::env(PLAN_ODB)
set level $::env(PLAN_LEVEL)
foreach path [list $odb build/tech/asap7.tcl flow/$level/setup.tcl] {
    if {![file exists $path]} { fail "missing $path" }
}
source build/tech/asap7.tcl
source flow/$level/setup.tcl
foreach key {macro_halo signal_layers scan_chains} {
    if {![info exists flow($key)]} { fail "flow/$level/setup.tcl sets no flow($key)" }
}

# targets of each level, from the requirements and the plan
# sides: port patterns for each die edge; layers: the layers pins may use there
set targets(sid_lane) {
    top_layer M6
    orientations {R0 MY}
    sides {
        south {hdr_valid hdr_data* hdr_credit cfg_* clk rst_n scan_en test_mode scan_in* scan_out*}
        north {res_valid res_data* res_ack}
    }
    layers {south {M3 M5} north {M3 M5}}
}
set targets(sid_engine) {
    top_layer M7
    orientations {R0 MX}
    sides {
        west {in_valid in_data* in_ready}
        east {out_valid out_data* out_ready}
        north {apb_* scan_en test_mode scan_in* scan_out* clk rst_n}
    }
    layers {west {M4 M6} east {M4 M6} north {M5 M7}}
}
if {![info exists targets($level)]} { fail "no targets for level $level" }
array set target $targets($level)

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb" }
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $target(top_layer)]
set flow_top [lindex $flow(signal_layers) end]
if {[lsearch $layer_order $flow_top] > $top_index} {
    fault "the flow routes signals up to $flow_top, above $target(top_layer)"
}
if {[info exists flow(clock_layers)] && [lsearch $layer_order [lindex $flow(clock_layers) end]] > $top_index} {
    fault "the flow routes the clock up to [lindex $flow(clock_layers) end], above $target(top_layer)"
}
puts "floorplan: signal layers $flow(signal_layers), limit $target(top_layer)"

# pin sides and layers
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $target(sides) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    if {$side eq ""} {
        fault "port $name has no side in the targets"
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr placed
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set at [dict create \
                west [expr {[$box xMin] <= [$die xMin]}] \
                east [expr {[$box xMax] >= [$die xMax]}] \
                south [expr {[$box yMin] <= [$die yMin]}] \
                north [expr {[$box yMax] >= [$die yMax]}]]
            if {![dict get $at $side]} {
                fault "port $name is not on the $side edge"
            }
            if {$layer ni [dict get $target(layers) $side]} {
                fault "port $name is on $layer, not on [dict get $target(layers) $side]"
            }
        }
    }
    if {!$placed} { fault "port $name has no pin shape" }
    incr pins
}
if {!$pins} { fail "no signal ports in $odb" }
puts "floorplan: $pins ports checked for side and layer"

# macros: orientation, pin edge toward the core's middle, and keep-outs
set halo [expr {round($flow(macro_halo) * $micron)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$orient ni $target(orientations)} {
        fault "macro $name is $orient, not one of $target(orientations)"
        continue
    }
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # fakeram pins are on the macro's left edge; the lane's input edge is its south edge
    switch -- "$level $orient" {
        "sid_lane R0" { set faces_logic [expr {$center_x > $middle_x}] }
        "sid_lane MY" { set faces_logic [expr {$center_x < $middle_x}] }
        "sid_engine R0" { set faces_logic [expr {$center_y > $middle_y}] }
        "sid_engine MX" { set faces_logic [expr {$center_y < $middle_y}] }
    }
    if {!$faces_logic} { fault "macro $name ($orient) turns its pin edge away from the logic" }
}
if {![llength $macros]} { fail "no macros in $odb" }
set crowded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo &&
            [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
            incr crowded
            if {$crowded <= 5} { fault "cell [$inst getName] lies in the keep-out of $name" }
        }
    }
}
if {$crowded > 5} { fault "[expr {$crowded - 5}] more cells lie in keep-outs" }
puts "floorplan: [llength $macros] macros checked for orientation, pin edge and a keep-out of $flow(macro_halo) um"

# scan chains: every flop a scan flop with its enable on scan_en, chains traced from scan_out
# the port that reaches a net through buffers, or the empty string
proc source_port {net} {
    global port_of
    set name [$net getName]
    if {[info exists port_of($name)]} { return $port_of($name) }
    set port ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
    } else {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set port [source_port [[[$term getInst] findITerm A] getNet]]
            }
        }
    }
    set port_of($name) $port
    return $port
}

set scan_flops {}
set plain 0
set misled 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
            incr misled
            if {$misled <= 5} { fault "scan flop [$inst getName] has its SE off scan_en" }
        }
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        incr plain
        if {$plain <= 5} { fault "flop [$inst getName] ($master) is not a scan flop" }
    }
}
if {$plain > 5} { fault "[expr {$plain - 5}] more flops are not scan flops" }
if {$misled > 5} { fault "[expr {$misled - 5}] more scan flops have their SE off scan_en" }
if {![dict size $scan_flops]} { fault "no scan flops" }

# a chain is followed back from scan_out through buffers, inverters and
# hardened blocks' chains to scan_in
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set steps 0
    while {1} {
        if {[incr steps] > 200000} { fault "scan_out\[$index\] does not end"; break }
        if {$net eq "NULL"} { fault "scan_out\[$index\] ends on an open net"; break }
        set inputs [lmap term [$net getBTerms] {$term getName}]
        if {"scan_in\[$index\]" in $inputs} break
        set term [driver_of $net]
        if {$term eq ""} { fault "scan_out\[$index\] reaches [$net getName], which nothing drives"; break }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            if {[dict get $scan_flops [$inst getName]]} { fault "[$inst getName] is on two chains"; break }
            dict set scan_flops [$inst getName] 1
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[$master isBlock]} {
            set pin [[$term getMTerm] getName]
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} { fault "scan_out\[$index\] reaches [$inst getName]/$pin"; break }
            set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
        } else {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { lappend inputs $candidate }
            }
            if {[llength $inputs] != 1} { fault "scan_out\[$index\] passes [$inst getName] ([$master getName])"; break }
            set net [[lindex $inputs 0] getNet]
        }
    }
    puts "floorplan: chain $index holds $length scan flops of this level"
    incr chains
}
if {$chains != $flow(scan_chains)} { fault "$chains chains traced, the flow sets $flow(scan_chains)" }
set unchained 0
dict for {name seen} $scan_flops { if {!$seen} { incr unchained } }
if {$unchained} { fault "$unchained scan flops are on no chain" }

if {$faults} {
    puts "floorplan: FAIL, $faults faults in $odb"
    exit 1
}
puts "floorplan: PASS, $odb"
