# Havre-GBB die: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 39000

[timing]
max_delay_ns = 8.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_if"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# IF samples, and scan inputs in shift
[[timing.port]]
name = "if_data*"
modes = ["func", "shift"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"

# Output port, and scan outputs in shift
[[timing.port]]
name = "out_data*"
modes = ["func", "shift"]
output_ns = [-1.0, 7.0]
load_ff = 10000

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-1.0, 7.0]
load_ff = 10000

# Configuration ring
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [2.0, 45.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_latch"
modes = ["func"]
input_ns = [2.0, 45.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 88.0]
load_ff = 10000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Fixed figures of the architecture, printed by the sustained workload
[[goal]]
figure = "bench_l1_read_latency_cycles"
max = 7

[[goal]]
figure = "bench_l5_read_latency_cycles"
max = 7

[[goal]]
figure = "read_latency_mismatch"
value = "bench_l1_read_latency_cycles - bench_l5_read_latency_cycles"
min = 0
max = 0

[[goal]]
figure = "bench_fit_window_cycles"
max = 4800

# Throughput: engine cycles for all 16 channels of one block
[[goal]]
figure = "bench_block_cycles"
max = 6144

# Host window: last dump to the last record byte at the port (50 us)
[[goal]]
figure = "bench_record_window_cycles"
max = 6000

# Outline fixed at RTL freeze: 3,302 x 2,447 um, the die that 52% flat utilization of the L gives
[[goal]]
figure = "die_area_um2"
min = 8079000
max = 8081000
