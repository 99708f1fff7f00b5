create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold 150 [get_clocks apb_pclk]

set header_delay 650
set result_delay 450
set apb_delay 2250
source constraints/sid_engine/engine.sdc

# scan_en and test_mode are held in func and shift, and scan_en changes at
# the 10 ns shift clock, so their setup at the functional period is cut here.
# their hold stays timed for the shift paths.
set_false_path -setup -from [get_ports {scan_en test_mode}]
