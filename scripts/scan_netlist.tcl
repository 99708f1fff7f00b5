proc fail {message} {
    puts "scan_netlist: FAIL, $message"
    exit 1
}

foreach name {SCAN_ODB SCAN_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)
if {![file exists $database]} { fail "missing $database" }

suppress_message ORD 2011
read_db $database
if {[ord::get_db_block] eq "NULL"} { fail "no design in $database" }

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "scan_netlist: wrote $netlist from $database"
