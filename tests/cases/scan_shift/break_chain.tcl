# Breaks one flop of a good database's chain and writes the result as a bad
# database. SCAN_FAULT open_si leaves the flop's SI open, so the chain cannot
# be traced. se_low ties its SE low, so the chain traces but the flop loads D
# while shifting, and only the simulation can see it.
foreach name {SCAN_GOOD SCAN_BAD SCAN_FAULT SCAN_CHAIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "break_chain: $name is not set"
        exit 1
    }
}
suppress_message ORD 2011
read_db $::env(SCAN_GOOD)
set block [ord::get_db_block]
set chain $::env(SCAN_CHAIN)

# walk back from scan_out to the hundredth flop
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flops 0
while {$flops < 100} {
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
        puts "break_chain: chain $chain ends at [$net getName]"
        exit 1
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        set pin SI
    } else {
        set pin A
    }
    if {$flops < 100} {
        set net [[$inst findITerm $pin] getNet]
    }
}

switch $::env(SCAN_FAULT) {
    open_si {
        [$inst findITerm SI] disconnect
    }
    se_low {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] [$inst getName]_tie]
        set low [odb::dbNet_create $block "[$inst getName]_low"]
        [$tie findITerm L] connect $low
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $low
    }
    default {
        puts "break_chain: unknown fault $::env(SCAN_FAULT)"
        exit 1
    }
}
puts "break_chain: $::env(SCAN_FAULT) on [$inst getName], flop $flops from scan_out\[$chain\]"
write_db $::env(SCAN_BAD)
