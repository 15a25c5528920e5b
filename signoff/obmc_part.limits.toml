# Seaspray-OBMC partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 55000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Block rate and first-sample latency of one partition
[[goal]]
figure = "bench_block_cycles"
max = 256

[[goal]]
figure = "bench_max_block_latency"
max = 18
