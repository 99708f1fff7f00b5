source flow/lib/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage constraints/$level/$mode.sdc
estimate_parasitics -placement
report_stage ${stage}_$mode
