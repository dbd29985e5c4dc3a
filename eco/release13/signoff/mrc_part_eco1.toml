include = "signoff/mrc_part.limits.toml"
design = "designs/mrc_part_eco1.json"

# release 1.1, the functional change on the finished partition of release 1.0
[files]
synth = "build/eco1/mrc_part/synth/mrc_part.v"
def = "build/eco1/mrc_part/results/6_final.def"
gds = "build/eco1/mrc_part/results/6_final.gds"

# The four instances take the changed partition with no change to the top, so its pins, outline,
# clock tree and every placed cell of release 1.0 stay. Fill cells give way to the new cells.
[frozen]
start = "build/eco1/start/mrc_part.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the change: one gate for each of the four remotes, whose three nets (the clear term, the
# drop pulse and the gate's output) are routed again, and at most one repair cell of the timing
# rounds for each new gate, with two nets each. The router may draw some neighbours again too.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# alignment buffers
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# weight store
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# reciprocal tables of the top, for the top's bench in which the partition is tested
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mrc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_part.shift.sdc"]

# remote streams, under the top's north ports of the same remotes, with the skew of the top's registers
[[timing.port]]
name = ["rem_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

# scan outputs, held low in functional mode, with only the top's share of the path
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.15]
driver = "sg13g2_buf_4"
load_ff = 20

# scan controls and scan inputs come from the top's west-edge ports through wires only
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 1.35]
driver = "sg13g2_buf_4"
load_ff = 20

# credit loop inputs, with logic on both sides, split by the estimated delays
[[timing.port]]
name = ["align_go", "align_join", "align_arm"]
modes = ["func"]
input_ns = [0.1, 2.1]
driver = "sg13g2_buf_4"
load_ff = 20

# reset, from the synchronizer near the west edge through the partition's reset tree
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.1, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

# reference element, into the adders of every lane
[[timing.port]]
name = ["refi_data*"]
modes = ["func"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port lands in or leaves from a register at the pin, so the top gets most of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift, from the west edge of the strip to the far end of the east partition
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# each chain segment of the partition ends in a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each partition segment, toward a neighbour clocked apart"

# the one-lane partition masks carriers 2 and 3, which have no lane
[[allow]]
what = "unread_input"
names = ["pcfg_carrier_en[2]", "pcfg_carrier_en[3]"]
reason = "carriers 2 and 3 have no lane in the one-lane partition; the port keeps the width of the two-lane build"

# the reset synchronizer that test_mode bypasses stands in the top
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer; the port keeps the partition's pins the same as the top's scan controls"
