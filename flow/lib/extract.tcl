source flow/lib/common.tcl
read_db $build/$::env(STAGE).odb
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $::env(SPEF)
