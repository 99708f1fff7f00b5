source flow/lib/common.tcl
read_db $build/$::env(STAGE).odb

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M4 M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.1 $::env(IMAGE)
