include = "signoff/mrc_top.limits.toml"
design = "design.json"
patience = 4

[vars]
part_views = "build/mrc_part/abstract"

[files]
synth = "build/mrc_top/results/ihp-sg13g2/mrc_top/base/1_2_yosys.v"
def = "build/mrc_top/results/ihp-sg13g2/mrc_top/base/6_final.def"
gds = "build/mrc_top/results/ihp-sg13g2/mrc_top/base/6_final.gds"

# Release 2.0 takes at least 10% off release 1.3's power on the workload run: sign-off measured 172.8 mW
# for release 1.3's strip, the top's own 26.0 mW and four partitions of 36.7 mW (runs power13-top and
# power13-part), and 0.9 x 172.8 = 155.5 mW.
[[goal]]
figure = "power_mw"
max = 155.5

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
gds = "build/mrc_part/results/6_final.gds"
lib = { slow = "$part_views/mrc_part_slow.lib", typical = "$part_views/mrc_part_typ.lib", fast = "$part_views/mrc_part_fast.lib" }

# The strip has over 10,000 cells, so a release leaves the kit's extra rules out. `make signoff` runs
# them on a copy of this file (target signoff-extra-top), with each partition judged by its own run.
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
