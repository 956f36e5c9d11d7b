# replay_engine: the specification's limits for the partition

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# outline fixed at RTL freeze: 966.24 x 718.20 um, 58% utilization
[[goal]]
figure = "die_area_um2"
max = 693954
