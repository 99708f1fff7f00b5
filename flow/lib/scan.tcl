# OpenROAD's scan_replace crashes on asap7, so each flop is rebuilt here on
# its SDFH twin under the same name, which keeps register names for sign-off.
proc swap_scan_flops {scan_enable tie_net} {
    global tech
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $tech(scan_twin) $name]} continue
        set twin [$db findMaster [dict get $tech(scan_twin) $name]]
        set inst_name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                dict set nets [[$term getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        [$scan_inst findITerm SI] connect $tie_net
        incr swapped
    }
    return $swapped
}

proc unswapped_flops {} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            incr found
        }
    }
    return $found
}
