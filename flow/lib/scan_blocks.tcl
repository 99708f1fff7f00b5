# chain lengths are counted back from each scan_out port through scan flops,
# buffers and inverters. a hardened block adds the length that its own views
# record for the chain that it passes, and the count goes on from its scan_in.
proc scan_chain_length {chain} {
    global scan_lengths
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    for {set step 0} {$step < 1000000} {incr step} {
        if {$net eq "NULL"} {
            error "scan chain $chain is open"
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[string match "scan_in*" [$bterm getName]]} { return $length }
            }
            error "scan chain $chain has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]
        if {[$master isBlock]} {
            regexp {\[(\d+)\]} $pin -> index
            incr length [lindex $scan_lengths([$master getName]) $index]
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } elseif {[string match SDFH* [$master getName]]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { lappend inputs $term }
            }
            if {[llength $inputs] != 1} {
                error "scan chain $chain passes [$inst getName] ([$master getName])"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    error "scan chain $chain does not end"
}

proc trace_scan_lengths {chains} {
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [scan_chain_length $chain]
    }
    return $lengths
}

# the clock port that reaches a flop, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set input ""
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} { set input $term }
            }
            if {$input eq ""} {
                return ""
            }
            set net [$input getNet]
        }
    }
    return ""
}

# the level's own flops of one clock go at the head of that clock's chains,
# between the scan_in port and whatever the port drove before (a block's
# chain or the scan_out buffer). each flop joins the chain that is shortest
# so far, so the longest chain sets the shift time. the flops are cut into
# vertical strips, one a chain, and each strip climbs its left half and comes
# down its right half, as in the lane.
proc stitch_chain_heads {clock chains last_patterns} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source $inst] ne $clock} continue
        lappend flops [list {*}[inst_center $inst] [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -index 2 $flops]]

    foreach chain $chains {
        set total($chain) [scan_chain_length $chain]
        set count($chain) 0
    }
    foreach flop $flops {
        set shortest [lindex $chains 0]
        foreach chain $chains {
            if {$total($chain) < $total($shortest)} { set shortest $chain }
        }
        incr total($shortest)
        incr count($shortest)
    }

    set first 0
    foreach chain $chains {
        set strip [lrange $flops $first [expr {$first + $count($chain) - 1}]]
        incr first $count($chain)
        if {![llength $strip]} {
            puts "scan chain $chain: no $clock flops, $total($chain) in all"
            continue
        }
        set middle [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
        set order [concat $up $down]

        # a chain that ends here must not end on a synchronizer's first stage
        set last [lindex $order end 2]
        foreach pattern $last_patterns {
            if {[string match $pattern $last] && [llength $order] > 1} {
                set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
            }
        }

        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set sinks {}
        foreach term [$port_net getITerms] {
            if {[$term isInputSignal]} { lappend sinks $term }
        }
        set previous $port_net
        foreach flop $order {
            set inst [lindex $flop 3]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        foreach term $sinks {
            $term disconnect
            $term connect $previous
        }
        foreach bterm [$port_net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                $bterm disconnect
                $bterm connect $previous
            }
        }
        puts "scan chain $chain: [llength $strip] $clock flops, $total($chain) in all"
    }
}
