source flow/lib/pins.tcl

# outline
set width 77.22
set height 154.44
set margin 1.08
set core_right [expr {$width - $margin}]
initialize_floorplan -site $tech(site) -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin $core_right [expr {$height - $margin}]]
source $tech(tracks)

# srams: root and node on the west edge, policy and function on the east edge
set halo $flow(macro_halo)
set column_bottom 17.28
set column_top 143.28
foreach inst [macro_instances] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set sram_width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set sram_height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set east [expr {$core_right - $sram_width}]
    switch -glob -- "$master $name" {
        "fakeram_256x64 *u_root*" { set place [list $margin $column_bottom MY] }
        "fakeram_256x128 *u_node*" { set place [list $margin [expr {$column_top - $sram_height}] MY] }
        "fakeram7_64x256 *u_policy*" { set place [list $east $column_bottom R0] }
        "fakeram_256x64 *u_func*" { set place [list $east [expr {$column_top - $sram_height}] R0] }
        default { error "unexpected macro $name ($master)" }
    }
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts "sram $name ($master) at $x $y $orient"
}
if {[llength [macro_instances]] != 4} {
    error "expected four srams, found [llength [macro_instances]]"
}

# taps and endcaps
tapcell -distance $tech(tap_distance) -tapcell_master $tech(tap) -endcap_master $tech(tap) \
    -halo_width_x $halo -halo_width_y $halo

# pins: input edge south, output edge north
set inputs [port_names {cfg_valid cfg_write cfg_table* cfg_addr* cfg_word* cfg_wdata*}]
lappend inputs hdr_valid
for {set bit 0} {$bit < 320} {incr bit} { lappend inputs "hdr_data\[$bit\]" }
lappend inputs clk rst_n scan_en test_mode {*}[port_names {scan_in* scan_out*}]
for {set bit 320} {$bit < 640} {incr bit} { lappend inputs "hdr_data\[$bit\]" }
lappend inputs hdr_credit cfg_done {*}[port_names cfg_rdata*]
place_edge_pins $inputs south {M3 M5} 2.0 [expr {$width - 2.0}]

set outputs [list res_valid res_ack]
for {set bit 0} {$bit < 704} {incr bit} { lappend outputs "res_data\[$bit\]" }
place_edge_pins $outputs north {M3 M5} 2.0 [expr {$width - 2.0}]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
set sram_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
