# Correlator engine partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

# Outline fixed at RTL freeze: 716.16 x 858.06 um
[[goal]]
figure = "die_area_um2"
min = 614000
max = 615000
