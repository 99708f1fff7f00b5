# a level that holds hardened blocks times each block by its own view of the
# corner, so the shared read_timing, which gives every corner the same macro
# views, is not used here.
proc read_level_timing {} {
    global tech flow
    suppress_message STA 1212
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt $flow(vts) {
            foreach lib $tech(lib,$corner,$vt) {
                read_liberty -corner $corner $lib
            }
        }
        foreach block $flow(blocks) {
            read_liberty -corner $corner [block_view $block $corner]
        }
    }
}

proc block_view {block corner} {
    global flow
    set path $flow(block_views)/${block}_$corner.lib
    if {![file exists $path]} {
        error "no $corner view of $block: $path"
    }
    return $path
}

# every warning about an object that matches nothing stops the flow.
proc read_sdc_checked {path} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $path} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $text]
    if {[llength $unmatched]} {
        error "[llength $unmatched] constraints in $path match nothing"
    }
}

proc load_level_stage {stage} {
    global build flow
    read_level_timing
    read_db $build/$stage.odb
    read_sdc_checked $flow(sdc)
    set_flow_options
}

# open SI pins count as unconstrained endpoints until the chains are
# stitched, so that part of the check waits for placement.
proc check_constraints {{stitched 1}} {
    set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
    if {$stitched} {
        lappend checks -unconstrained_endpoints
    }
    if {![check_setup -verbose {*}$checks]} {
        error "check_setup found unconstrained or unclocked paths"
    }
}

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}

# blocks lie inside the core, on the site and row grid, and clear of each
# other and of their neighbours' halos.
proc check_blocks {halo} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_origin [lindex [$row getOrigin] 1]
    set column_origin [lindex [$row getOrigin] 0]
    set margin [expr {round($halo * $micron)}]
    set boxes {}
    set faults 0
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "block $name lies outside the core"
            incr faults
        }
        if {([$box xMin] - $column_origin) % $site_width || ([$box yMin] - $row_origin) % $row_height} {
            puts "block $name is off the placement grid"
            incr faults
        }
        if {![$inst isFixed]} {
            puts "block $name is not fixed"
            incr faults
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 + $margin && $x0 < [$box xMax] + $margin &&
                [$box yMin] < $y1 + $margin && $y0 < [$box yMax] + $margin} {
                puts "block $name overlaps $other or its halo"
                incr faults
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {$faults} {
        error "$faults faults in the block placement"
    }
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
