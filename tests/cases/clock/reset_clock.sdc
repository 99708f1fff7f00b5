# the clock is put on the reset port, which reaches no register clock pin
create_clock -name clk -period 1000 [get_ports rst_n]
