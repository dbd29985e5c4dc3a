# Konin-MRC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # twice the top's own 20,000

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

# remote streams from the abutting FFT block, ready included
[[timing.port]]
name = ["rem_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

# combined output stream to the framer, ready included
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# configuration stream, relayed by the framer from across the die
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# clock, reset and scan ports on the west edge in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift, a quarter of the 20 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the top's share of the 3% static drop; each partition takes 2%
[limits]
ir_drop_pct = 1.0

# signals on Metal1 to Metal5 and TopMetal1; TopMetal2 carries power
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# whole outline
[[goal]]
figure = "die_area_um2"
max = 7000000

# per-carrier LTE rate: 1200 REs x 14 symbols per ms = 16.8 M/s, at 153.6 MHz
[[goal]]
figure = "bench_carrier_re_per_kcycle"
min = 109.375

# latest remote's element to the combined element, without backpressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 17
