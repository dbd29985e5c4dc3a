# Konin-MRC partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                  # twice the planned 26,000

# one clock; scan shift runs it at 50 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.5104
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# the partition's share of the 3% static drop; the top takes 1%
[limits]
ir_drop_pct = 2.0

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline fixed at RTL freeze by the 62% utilization: 1270.56 x 1100 um, not one site column wider
[[goal]]
figure = "die_area_um2"
max = 1397700
