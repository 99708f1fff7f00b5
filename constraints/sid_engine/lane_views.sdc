create_clock -name clk -period 1000 [get_ports clk]

# derates, as in the lane's own constraints
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so their delays carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# inputs get no driving cell and the views no uncertainty. write_timing_model
# would count the clock port's driver into every arc, and the top applies its
# own driver, uncertainty and derates at the lane's pins.
set_load 5 [all_outputs]
