set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks apb_pclk] period]

# derates
# the SRAMs sit inside the lanes, whose views already carry their 10%, so
# every cell here takes the common 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# transition limit at every pin, the kit's own. the lanes' views give their
# pins none, and their setup and hold checks are scalars, taken at the
# transition that the lane was written with. without a limit, a broadcast of
# head_data into the far lane reached its pin with 674 ps of transition on the
# routed top: the view read it as met by 65.7 ps, and flat timing, which
# delays the lane's input cells by that transition, as missed by 86.7 ps.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# header, west edge
set header_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -max $header_delay $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max $header_delay [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# result, east edge
set result_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max $result_delay $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max $result_delay [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# apb, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max $apb_delay $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $apb_delay $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets, test and scan, half a period of their clock
# chains 0 to 14 shift on clk and chain 15 on apb_pclk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [lmap chain $core_chains {format {scan_in[%d]} $chain}]
set core_scan_out [lmap chain $core_chains {format {scan_out[%d]} $chain}]
set core_inputs [get_ports [concat rst_n test_mode scan_en $core_scan_in]]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set apb_test_inputs [get_ports {apb_presetn scan_in[15]}]
set_input_delay {*}$apb -max [expr {0.5 * $apb_period}] $apb_test_inputs
set_input_delay {*}$apb -min 0 $apb_test_inputs
set_output_delay {*}$apb -max [expr {0.5 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
# scan_en reaches the flops of both clocks
set_input_delay {*}$apb -max [expr {0.5 * $apb_period}] [get_ports scan_en] -add_delay
set_input_delay {*}$apb -min 0 [get_ports scan_en] -add_delay

# crossings between clk and apb_pclk
# the table command crosses as a four-phase request and acknowledge with its
# fields held from before the request rises until the acknowledge is seen,
# and each side's synchronized reset passes a two-stage synchronizer. every
# path between the two clocks is bounded to one core period, so that the held
# fields settle before the request or acknowledge has passed its synchronizer.
# hold between the unrelated clocks is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# asynchronous resets
# rst_n and apb_presetn are asserted and released at any time and enter only
# the asynchronous clear of their own synchronizer (and its bypass in test
# mode), whose output also masks in_ready, out_valid, apb_pready and the
# command request at once. the two stages absorb a release near the clock
# edge, so each path is bounded to the pin's input delay plus one period of
# its clock, and its removal is not checked.
# the input delay counts from the mean register clock arrival, which these
# bounds ignore at the capture end, so each bound carries that arrival too.
# without it the reset's test-mode bypass into the first retime flop missed
# by 107 ps once the tree put the registers 862 ps after the clk port.
proc reset_port_latency {clock} {
    if {[catch {mean_clock_arrival $clock} latency]} {
        # the flow loads several corners, and the slow one sets the bound
        set latency [mean_clock_arrival $clock SS]
    }
    return $latency
}
set core_reset_latency [reset_port_latency clk]
set apb_reset_latency [reset_port_latency apb_pclk]
set core_reset_bound [expr {0.5 * $core_period + $core_period}]
set apb_reset_bound [expr {0.5 * $apb_period + $apb_period}]
set_max_delay [expr {$core_reset_bound + $core_reset_latency}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay [expr {$apb_reset_bound + $apb_reset_latency}] -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# in_ready, out_valid and apb_pready fall as their reset is asserted, without
# a clock edge, through the synchronizer's clear (or its bypass in test
# mode). the same bound, counted to those pins with their output delay,
# leaves the path the budget inside the block that their flip-flops have.
# both port delays count from the mean register clock arrival, but on a
# path with no register the timer adds that arrival (655 ps at SS with the
# tree) at the input and not at the output, so the bound carries it too.
set_max_delay [expr {$core_reset_bound + $core_reset_latency}] -ignore_clock_latency \
    -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
set_max_delay [expr {$apb_reset_bound + $apb_reset_latency}] -ignore_clock_latency \
    -from [get_ports apb_presetn] -to [get_ports apb_pready]
