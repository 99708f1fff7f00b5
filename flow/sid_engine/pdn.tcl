add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells in the strips, spine and channels
# every M5 strap is a wall of M2 to M5 via stacks, one at each rail. the
# strips' long horizontal wires cross about 95 of them, and after two router
# passes a quarter of the M3 and M4 violations stood in the 0.6 um of each
# 5.4 um pitch that the strap pair takes. the top's cells draw little (their
# worst VSS drop was 1.5% against the lanes' 2.3%), so the straps are half
# as dense as in the lane.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 over everything, M8 and M9 mesh
# the vias above M6 are spread to the deck's cut spacing, which pdngen's
# default arrays break (V6 wants 45 nm between cuts, V8 more).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes, M7 straps onto their M6 supply pins
# the core straps stop 0.54 um from a lane's short sides, inside its 1.08 um
# placement halo, so that the M5 straps reach the VSS rail on the halo's edge.
# held back by the whole halo they stopped one rail short, and that rail was
# fed only from the channels, 79 um apart. the long sides keep the full halo
# because pdngen measures it from the lane's obstructions, not its outline.
set halo $flow(macro_halo)
set strap_halo 0.54
define_pdn_grid -name lane -voltage_domains CORE -macro -cells sid_lane \
    -halo [list $halo $strap_halo $halo $strap_halo]
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen
