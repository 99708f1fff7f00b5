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

proc load_level_stage {stage} {
    global build flow
    read_level_timing
    read_db $build/$stage.odb
    read_sdc_checked $flow(sdc)
    set_flow_options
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
