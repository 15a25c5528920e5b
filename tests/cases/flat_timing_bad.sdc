# ============================================================================
# flat_timing_bad.sdc : 1 ns clock for the flat timing's bad case
# ============================================================================

create_clock -name clk -period 1.0 [get_ports clk]
set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_input_delay  0.0 -clock clk [get_ports {din rst_n}]
set_output_delay 0.0 -clock clk [get_ports {dout0 dout1}]
