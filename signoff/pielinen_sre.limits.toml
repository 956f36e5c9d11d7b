# pielinen_sre: the specification's limits for the top level, 150 MHz grade

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# crossing bound below the core period
[timing]
max_delay_ns = 6.5

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# scan shift, all domains from core_clk
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# lanes, against their own rx clock at the pin
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [2.0, 6.5]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 20

# scan ports in functional mode: no transfer, timed in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 20

# command link, result link and reset, on core_clk at the pin: the
# format controller's 3.75 ns and 4.2 ns at 8.333 ns, kept as shares
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.4]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 20

# scan ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_pass_cycles"
max = 21000

# Outline fixed at the 150 MHz grade's RTL freeze: 4014.24 x 1867.32 um
[[goal]]
figure = "die_area_um2"
max = 7495871
