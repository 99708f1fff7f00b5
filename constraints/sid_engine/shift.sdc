create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# scan shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan shift: test_mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

set header_delay 5000
set result_delay 5000
set apb_delay 5000
source constraints/sid_engine/engine.sdc
