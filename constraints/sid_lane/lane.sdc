set period [get_property [get_clocks clk] period]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the sram views are typical only, so their delays carry 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# header, table and result interfaces
set data_inputs [get_ports {hdr_valid hdr_data[*] cfg_valid cfg_write cfg_table[*] cfg_addr[*] cfg_word[*] cfg_wdata[*] res_ack}]
set_input_delay {*}$outside -max $data_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {hdr_credit cfg_done cfg_rdata[*] res_valid res_data[*]}]
set_output_delay {*}$outside -max $data_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# reset and test
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
