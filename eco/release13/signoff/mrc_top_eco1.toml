include = "signoff/mrc_top.limits.toml"
design = "designs/mrc_top_eco1.json"
patience = 4

[vars]
part_views = "build/eco1/mrc_part/abstract"

[files]
synth = "build/mrc_top/results/ihp-sg13g2/mrc_top/base/1_2_yosys.v"
def = "build/eco1/mrc_top/results/ihp-sg13g2/mrc_top/base/6_final.def"
gds = "build/eco1/mrc_top/results/ihp-sg13g2/mrc_top/base/6_final.gds"

# Release 1.1 changes only the partition's inside: the strip keeps the database of release 1.0, and
# its GDS is merged again with the changed partition. Its final DEF is release 1.0's byte for byte,
# which the frozen check does not take as a start, so the start is release 1.0's final netlist, and
# the DEF's equality is the project's own check.
[frozen]
start = "build/eco1/start/mrc_top.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# reciprocal tables of the top
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# memories inside the partition
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# hardened partition, four instances
[[macro]]
name = "mrc_part"
lef = "$part_views/mrc_part.lef"
gds = "build/eco1/mrc_part/results/6_final.gds"
lib = { slow = "$part_views/mrc_part_slow.lib", typical = "$part_views/mrc_part_typ.lib", fast = "$part_views/mrc_part_fast.lib" }

# The strip has over 10,000 cells, so a release leaves the kit's extra rules out; on 6.6 mm2 they
# alone ran for over half an hour on one core each.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/mrc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chain segments are stitched by placement at the tail of every chain, after the east partition and before scan_out"

# one lockup latch ends each chain segment of the top
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the east partition's segment and the top's, whose clocks arrive apart"

# reserved bits of the configuration word, which no command reads
[[allow]]
what = "unread_input"
names = ["cfg_data[21]", "cfg_data[22]", "cfg_data[23]"]
reason = "bits 23 to 21 of the configuration word are reserved in every command, and none reads them"
