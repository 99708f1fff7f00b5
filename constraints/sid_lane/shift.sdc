create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set data_delay 5000
source constraints/sid_lane/lane.sdc
