include = "signoff/mrc_part.limits.toml"
design = "designs/mrc_part_eco2.json"

# release 1.2, the functional change on the finished partition of release 1.1
[files]
synth = "build/eco2/mrc_part/synth/mrc_part.v"
def = "build/eco2/mrc_part/results/6_final.def"
gds = "build/eco2/mrc_part/results/6_final.gds"

# The four instances take the changed partition, whose pins, outline and clock tree stay, and every
# placed cell of release 1.1 but those that the change replaces. The exceptions: the registers that
# the change adds join the clock tree, on three new leaf buffers under parents of leaves that had room;
# the 44 cells of the replaced logic go, as the edit stage lists them; and three cells moved by one or
# two sites (0.48 to 0.96 um) when the ECO's stages legalized the cells beside them. Fill cells give
# way to the new cells.
[frozen]
start = "build/eco2/start/mrc_part.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the registers that the change adds join the clock tree on new leaf buffers, the cells of the replaced logic go, and three cells moved by one or two sites"
except = [
  "u_wstore.fix_*", "u_wstore.power_fix*", "u_wstore.reading_seen*", "eco2_clkbuf_leaf_*",
  "_34135_", "_34172_", "load_slew8159",
  "_22523_", "_22972_", "_34086_", "_34088_", "_34092_", "_34098_", "_34102_", "_34107_",
  "_34111_", "_34113_", "_34116_", "_34118_", "_34124_", "_34129_", "_34134_", "_34136_",
  "_34140_", "_34145_", "_34148_", "_34153_", "_34158_", "_34162_", "_34171_", "_34175_",
  "_34177_", "_34182_", "_34187_", "_34191_", "_34656_", "_34658_", "_34664_", "_34669_",
  "_36306_", "eco1_next_keep_0", "eco1_next_keep_1", "eco1_next_keep_2", "eco1_next_keep_3", "rebuffer3596", "rebuffer3597", "rebuffer3598",
  "rebuffer3600", "rebuffer3601", "rebuffer4819", "rebuffer6914",
]

# Size of the change, derived in the record of release 1.2 before the run: the netlist change brings
# 274 cells and takes 44, and changes the pins of 424 nets; the repair of its fanout adds 57 buffers in
# 38 nets and the clock three leaf buffers; the timing rounds may add a few cells; the router draws some
# neighbours again.
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 44

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 700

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
