# replay_engine: the specification's limits for the partition, 150 MHz grade

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667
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

# Outline fixed at the 150 MHz grade's RTL freeze: 966.24 x 703.08 um
[[goal]]
figure = "die_area_um2"
max = 679345
