source flow/lib/common.tcl
open_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_3_eco"}]

check_supply_pins
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc -no_timestamp $build/6_final.sdc

# extraction drops the router's patches, so the database is written first
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
reread_constraints
report_stage 6_final
