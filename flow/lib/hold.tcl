# delay cells ahead of named hold endpoints, one cell a pass on each, as long
# as their setup keeps its margin. the hold repair buffers a path from its
# start, so an endpoint whose input also feeds a setup-critical register gets
# its delay on the shared wire. the named endpoints are padded on a branch of
# their own before the repair, which then sees them met and leaves the shared
# wire alone.
proc pad_hold_endpoints {patterns hold_margin setup_margin cell passes} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $pattern]
    }
    if {![llength $pins]} {
        error "no pin matches $patterns"
    }
    set inserted 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set added 0
        foreach pin $pins {
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "" || $hold >= $hold_margin || $setup < $setup_margin + 25} continue
            set name holdpad_[incr ::hold_pads]
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
            incr added
        }
        incr inserted $added
        if {!$added} break
    }
    puts "hold padding: $inserted delay cells ahead of [llength $pins] pins"
    return $inserted
}

# the level's named endpoints, where it names any
proc pad_named_hold_endpoints {setup_margin} {
    global flow
    if {![info exists flow(hold_pads)]} {
        return 0
    }
    if {![info exists ::hold_pads]} {
        set ::hold_pads 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {^holdpad_([0-9]+)$} [$inst getName] -> index] && $index > $::hold_pads} {
                set ::hold_pads $index
            }
        }
    }
    return [pad_hold_endpoints $flow(hold_pads) $flow(hold_margin) $setup_margin $flow(hold_pad_cell) 8]
}
