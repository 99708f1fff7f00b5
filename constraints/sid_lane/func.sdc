create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode, no scan shift
set_case_analysis 0 [get_ports scan_en]
# functional mode, no test bypass
set_case_analysis 0 [get_ports test_mode]

set data_delay 600
source constraints/sid_lane/lane.sdc
