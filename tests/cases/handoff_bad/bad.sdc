# bad.sdc : clock of the small block
create_clock -name clk -period 6.45 [get_ports clk]
