source flow/lib/pins.tcl
source flow/lib/side_pins.tcl

# outline, from the lane's own size
# rows are 0.27 um and sites 0.054 um, so every height below is a whole
# number of rows and every width a whole number of sites.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster sid_lane]
set lane_width [expr {[$lane_master getWidth] / double($micron)}]
set lane_height [expr {[$lane_master getHeight] / double($micron)}]
set margin 1.08
# each result strip carries its row's 704 merge wires on top of the last
# lanes' own result wires. at 25.11 um global route left 5,245 overflows,
# nearly all of them horizontal in the strips over the two east columns.
set result_strip 40.5
set spine 30.24
# lanes stand on a 0.432 um grid (sites, and the M3 and M5 tracks) so that
# each lane's pins lie on the top's tracks as on its own. on a 10.8 um
# channel, lanes in three of the four columns were off the M5 tracks, and
# detailed route found no access point on their pins (DRT-0073).
set lane_grid 0.432
set channel [expr {ceil(($lane_width + 10.8) / $lane_grid) * $lane_grid - $lane_width}]
set core_height [expr {2 * $result_strip + $spine + 2 * $lane_height}]
set height [expr {$core_height + 2 * $margin}]
# the bump grid is centred on the die, and its pads cover M9 straps of their
# own rail only where the die's centre stands 18.9 um past a multiple of the
# 21.6 um strap pitch, so the width is the nearest such value to 1.2 times
# the height
set width [expr {2 * (18.9 + round((0.6 * $height - 18.9) / 21.6) * 21.6)}]
set side_strip [expr {round(($width - 2 * $margin - 4 * $lane_width - 3 * $channel) / 2 / 0.054) * 0.054}]
if {$channel > 12.0 || $side_strip < 2 * $channel} {
    error "lanes do not fit: channel $channel um, side strips $side_strip um"
}
puts [format "outline %.3f x %.3f um, lanes %.2f x %.2f um, side strips %.2f um" \
    $width $height $lane_width $lane_height $side_strip]
initialize_floorplan -site $tech(site) -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $tech(tracks)

# lanes, two rows of four with the input edges facing the spine
# the north row keeps the lane's own orientation, whose input edge is its
# south edge, and the south row is mirrored about x.
set lanes {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne "sid_lane"} {
        error "unexpected block [$inst getName]"
    }
    lappend lanes [list [$inst getName] $inst]
}
set lanes [lsort -dictionary -index 0 $lanes]
if {[llength $lanes] != 8} {
    error "found [llength $lanes] lanes, the floorplan holds 8"
}
set south_y [expr {$margin + $result_strip}]
set north_y [expr {$south_y + $lane_height + $spine}]
set halo $flow(macro_halo)
set block [ord::get_db_block]
set index 0
foreach entry $lanes {
    lassign $entry name inst
    set column [expr {$index % 4}]
    set x [expr {round(($margin + $side_strip) / $lane_grid) * $lane_grid + $column * ($lane_width + $channel)}]
    if {$index < 4} {
        lassign [list $north_y R0] y orient
    } else {
        lassign [list $south_y MX] y orient
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "lane %s at %.3f %.3f %s" $name $x $y $orient]

    # no standard cell over a lane or in its halo
    set x0 [expr {round(($x - $halo) * $micron)}]
    set y0 [expr {round(($y - $halo) * $micron)}]
    set x1 [expr {round(($x + $lane_width + $halo) * $micron)}]
    set y1 [expr {round(($y + $lane_height + $halo) * $micron)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    incr index
}

# taps and endcaps
tapcell -distance $tech(tap_distance) -tapcell_master $tech(tap) -endcap_master $tech(tap) \
    -halo_width_x $halo -halo_width_y $halo

# pins
# header bits on the west edge and result bits on the east edge, in bit
# order from south to north, on the horizontal layers. each bus stands in a
# band centred on the spine, which keeps the skid registers and the select
# trees of their muxes short. in_valid stands at the centre of the header
# band, beside the input skid's control registers. at the north end of the
# edge, 276 um of wire from those registers, it missed its input budget by
# 87.7 ps at global route. in_ready, out_valid and out_ready sit at the north
# end of each edge, the nearest point to the core reset synchronizer, whose
# asynchronous level forces in_ready and out_valid low within the same
# budget as their registers. at the header band's centre, rst_n to in_ready
# missed by 96.2 ps at placement. APB in the north-west corner over its
# slave, clock and reset at the centre of the north edge, test pins east of
# them.
set spine_centre [expr {$south_y + $lane_height + $spine / 2}]
set header_band 100.0
set result_band 110.0
set header_pins [port_names {in_data*}]
set header_half [expr {[llength $header_pins] / 2}]
place_side_pins [lrange $header_pins 0 [expr {$header_half - 1}]] west {M4 M6} \
    [expr {$spine_centre - $header_band}] [expr {$spine_centre - 1.5}]
place_side_pins {in_valid} west {M4 M6} [expr {$spine_centre - 1.0}] [expr {$spine_centre + 1.0}]
place_side_pins [lrange $header_pins $header_half end] west {M4 M6} \
    [expr {$spine_centre + 1.5}] [expr {$spine_centre + $header_band}]
place_side_pins {in_ready} west {M4 M6} [expr {$height - 12.0}] [expr {$height - 10.0}]
place_side_pins [port_names {out_data*}] east {M4 M6} \
    [expr {$spine_centre - $result_band}] [expr {$spine_centre + $result_band}]
place_side_pins {out_valid out_ready} east {M4 M6} [expr {$height - 12.0}] [expr {$height - 10.0}]

set apb [port_names {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}]
place_edge_pins $apb north {M5 M7} 4.0 [expr {$margin + $side_strip}]
set centre [expr {$width / 2}]
place_edge_pins {clk rst_n} north {M5 M7} [expr {$centre - 1.0}] [expr {$centre + 1.0}]
set test [port_names {scan_en test_mode scan_in* scan_out*}]
place_edge_pins $test north {M5 M7} [expr {$centre + 10.0}] [expr {$centre + 60.0}]
