#!/usr/bin/env tclsh
# usage: tclsh flow/lib/stage.tcl HASH_FILE LOG_FILE OUTPUTS INPUTS COMMAND...
# a stage reruns only when the content of its inputs or its command changed,
# since every checkout lays the files anew and timestamps mean nothing

lassign $argv hash_file log_file outputs inputs
set command [lrange $argv 4 end]

set lines [list "command $command"]
foreach input [lsort $inputs] {
    if {![file isfile $input]} {
        puts stderr "stage input missing: $input"
        exit 1
    }
    lappend lines [exec sha256sum $input]
}
set digest [lindex [exec sha256sum << [join $lines \n]] 0]

set current 1
foreach output $outputs {
    if {![file exists $output]} { set current 0 }
}
if {$current && [file exists $hash_file]} {
    set handle [open $hash_file]
    set stored [string trim [read $handle]]
    close $handle
    if {$stored eq $digest} {
        puts "[file rootname [file tail $hash_file]] is up to date"
        exit 0
    }
}

file delete $hash_file
file mkdir [file dirname $log_file] [file dirname $hash_file]
if {[catch {exec {*}$command |& tee $log_file >@ stdout} message]} {
    puts stderr $message
    puts stderr "stage failed, log in $log_file"
    exit 1
}
foreach output $outputs {
    if {![file exists $output]} {
        puts stderr "stage wrote no $output, log in $log_file"
        exit 1
    }
}
set handle [open $hash_file w]
puts $handle $digest
close $handle
