#!/usr/bin/env tclsh
# usage: tclsh flow/setup/asap7.tcl OUT_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: asap7.tcl OUT_DIR"
    exit 2
}
set out [lindex $argv 0]
if {![info exists env(FLOW_HOME)]} {
    puts stderr "FLOW_HOME is not set"
    exit 1
}
set platform $env(FLOW_HOME)/platforms/asap7
set kit_lib $platform/lib/NLDM
file mkdir $out/lib

proc require {path} {
    if {![file exists $path]} {
        puts stderr "missing kit file: $path"
        exit 1
    }
    return $path
}

proc cell_names {path} {
    set handle [open $path]
    set names [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $handle]]
    close $handle
    set cells {}
    foreach {match name} $names { lappend cells $name }
    return $cells
}

# standard cell libraries by corner and vt
set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set vts {LVT RVT SLVT}
set corners {SS TT FF}
set all_cells {}
foreach corner $corners {
    foreach vt $vts {
        set libs {}
        foreach {group stamp} $groups {
            set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib
            set target $out/lib/$name
            if {[file exists $kit_lib/$name.gz]} {
                exec gzip -dc $kit_lib/$name.gz > $target
            } else {
                file copy -force [require $kit_lib/$name] $target
            }
            lappend libs [file normalize $target]
            if {$corner eq "SS"} { lappend all_cells {*}[cell_names $target] }
        }
        set lib($corner,$vt) $libs
    }
}

# sram views, typical only
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    file copy -force [require $kit_lib/$macro.lib] $out/lib/$macro.lib
    lappend macro_libs [file normalize $out/lib/$macro.lib]
    lappend macro_lefs [require $platform/lef/$macro.lef]
}

set vt_lefs {}
foreach tag {L R SL} {
    lappend vt_lefs [require $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

# don't-use list, from the libraries
# DFFHQx4 and the falling-edge flops have no SDFH twin, and latches only
# enter by hand. DFFASRHQNx1 stays allowed, because the reset synchronizers'
# first two stages need its asynchronous clear, and only an asynchronous
# reset in the RTL maps to it. the x1p and xp sizes stay out to ease
# congestion. the HB delay cells are left off the list but kept as hold
# buffers, which every stage bars until hold repair.
set barred_patterns {
    DFFHQx4_* DFFLQ* SDFL* DHL* DLL*
    *x1p*_ASAP7_* *xp*_ASAP7_*
}
set allowed_patterns {HB*xp67_ASAP7_*}
set dont_use {}
foreach cell [lsort -unique $all_cells] {
    set barred 0
    foreach pattern $barred_patterns {
        if {[string match $pattern $cell]} { set barred 1 }
    }
    foreach pattern $allowed_patterns {
        if {[string match $pattern $cell]} { set barred 0 }
    }
    if {$barred} { lappend dont_use $cell }
}
foreach needed {SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
    if {$needed ni $all_cells || $needed in $dont_use} {
        puts stderr "cell list is wrong: $needed"
        exit 1
    }
}

# layer rc before extraction
# clock wires are estimated on M5, where the tree runs, in place of the
# platform's average of all layers, which reads about 2.7 times the resistance
set handle [open [require $platform/setRC.tcl]]
set rc [read $handle]
close $handle
set handle [open $out/rc.tcl w]
puts $handle $rc
puts $handle "set_wire_rc -clock -layer M5"
close $handle

set handle [open $out/asap7.tcl w]
puts $handle "set tech(platform) [list $platform]"
puts $handle "set tech(site) asap7sc7p5t"
puts $handle "set tech(tech_lef) [list [require $platform/lef/asap7_tech_1x_201209.lef]]"
puts $handle "set tech(cell_lefs) [list $vt_lefs]"
puts $handle "set tech(macro_lefs) [list $macro_lefs]"
puts $handle "set tech(macro_libs) [list $macro_libs]"
puts $handle "set tech(tracks) [list [require $platform/openRoad/make_tracks.tcl]]"
puts $handle "set tech(rc) [list [file normalize $out/rc.tcl]]"
puts $handle "set tech(vts) [list $vts]"
puts $handle "set tech(main_vt) LVT"
puts $handle "set tech(corners) [list $corners]"
foreach corner $corners {
    foreach vt $vts {
        puts $handle "set tech(lib,$corner,$vt) [list $lib($corner,$vt)]"
    }
}
puts $handle ""
puts $handle "set tech(layers,sid_lane) {M1 M6}"
puts $handle "set tech(layers,sid_engine) {M1 M7}"
puts $handle "set tech(min_signal_layer) M2"
puts $handle "set tech(min_clock_layer) M4"
puts $handle ""
puts $handle "set tech(dont_use) [list $dont_use]"
puts $handle "set tech(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}"
puts $handle "set tech(clock_root_buffer) BUFx12_ASAP7_75t_L"
puts $handle "set tech(clock_inverters) {CKINVDCx8_ASAP7_75t_L CKINVDCx12_ASAP7_75t_L CKINVDCx16_ASAP7_75t_L}"
puts $handle "set tech(hold_buffers) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}"
puts $handle "set tech(buffer) BUFx2_ASAP7_75t_L"
puts $handle "set tech(tie_high) {TIEHIx1_ASAP7_75t_L H}"
puts $handle "set tech(tie_low) {TIELOx1_ASAP7_75t_L L}"
puts $handle "set tech(fill) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}"
puts $handle "set tech(tap) TAPCELL_ASAP7_75t_L"
puts $handle "set tech(tap_distance) 25"
puts $handle "set tech(scan_twin) {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}"
puts $handle ""
puts $handle "set tech(slew_margin) 20"
puts $handle "set tech(cap_margin) 20"
close $handle

puts "technology set written to $out: [llength $all_cells] cells, [llength $dont_use] on the don't-use list"
