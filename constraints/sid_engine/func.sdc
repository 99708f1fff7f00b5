create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold 150 [get_clocks apb_pclk]

# functional mode, no scan shift
set_case_analysis 0 [get_ports scan_en]
# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

set header_delay 650
set result_delay 450
set apb_delay 2250
source constraints/sid_engine/engine.sdc
