# Seaspray-OBMC top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 6.45

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Functional port budgets
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan shift: every other port at 40% of the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

# Throughput: cycles per 8x8 block of one partition in the sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 256

# Outline: the whole top, partitions and SRAMs included, within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000
