# detailed routing of an ECO round, in a session of its own. the round's
# placement and global route are read from ${stage}_guided.odb, which keeps
# the global route's guides. a later router run on a routed database can stop
# with DRT-1231 (a pin without an access point) on a net that the round did
# not touch; eco.tcl then runs this again with that pin's net cleared too,
# and in the last attempt with every signal wire cleared, the guides kept.
source flow/lib/common.tcl
source flow/lib/fill.tcl
source flow/$level/route.tcl
set stage $::env(ECO_TO)
source flow/$level/eco.tcl
read_db $build/${stage}_guided.odb
set block [ord::get_db_block]

proc find_iterm {block pin} {
    # the database keeps escaped brackets in instance names
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set mterm [string range $pin [expr {$slash + 1}] end]
    set plain [string map {\\[ [ \\] ]} $inst_name]
    foreach name [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set term [$inst findITerm $mterm]
            if {$term ne "NULL"} {
                return $term
            }
        }
    }
    error "eco route: no pin $pin"
}

set cleared 0
if {$::env(ECO_CLEAR_ALL)} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco route: every wire cleared ($cleared nets), guides kept"
} else {
    foreach pin $::env(ECO_CLEAR_PINS) {
        set net [[find_iterm $block $pin] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            puts "eco route: cleared [$net getName] for $pin"
        }
    }
}

detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter $eco(end_iteration) -verbose 1
set violations [detailed_route_num_drvs]
insert_fillers

set handle [open $build/reports/${stage}_route.rpt w]
puts $handle "nets cleared for pin access $cleared, every wire cleared $::env(ECO_CLEAR_ALL)"
puts $handle "router violations $violations after iteration $eco(end_iteration)"
close $handle
puts "router violations $violations"
write_stage $stage
