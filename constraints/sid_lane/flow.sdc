create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set data_delay 600
source constraints/sid_lane/lane.sdc

# scan_en is 0 in func and times at 10 ns in shift, so its setup at the
# functional period is cut here. its hold stays timed for the shift paths.
set_false_path -setup -from [get_ports scan_en]
