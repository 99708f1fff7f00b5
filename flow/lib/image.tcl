source flow/lib/common.tcl
read_db $build/$::env(STAGE).odb

set hidden {}
foreach layer {M1 M2 M4 M6 V1 V2 V4 V5} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.27 {*}$hidden $::env(IMAGE)
