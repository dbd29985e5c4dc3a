Top floorplan
=============

Konin-MRC is a strip between the FFT block to the north and the uplink framer to the south. The four
instances of the hardened partition stand in one row along the north edge, all in R0, u_part0 at the west
end. A band of cell rows runs along the whole south edge and holds the top's own logic, the port buffers of
the south and west edges, the repeaters of the partition buses, the clock trunk, the reset and the scan
segments. Two rows at the north edge hold the buffers of the remote ports. The floorplan is made by
flow/mrc_top/floorplan.tcl, which finds the partitions and the tables by their masters and derives every
place from the partition's outline, so that it follows the abstract without edits.

Outline
-------

The outline follows from the partition outline, the channels, the band and the north margin. The
partition is built with one lane, and its routed abstract measures 1270.56 x 1100 um.

=========================== ============================================================ ============
item                        derivation                                                   value
=========================== ============================================================ ============
partition outline           from the abstract                                            1270.56 x 1100 um
channel                     63 sites of 0.48 um, plain, no cells                         30.24 um
band                        43 rows of 3.78 um, inset and pin space (centre cut below)   167.16 um
north margin                pin stubs, two rows of port buffers and the inset            12.16 um
width                       4 partitions and 3 channels, rounded up to the site grid     5172.96 um
height                      band, partition and north margin                             1279.32 um
area                        width times height, within the specification's 7 mm2         6.618 mm2
aspect                      width over height, at least 4 to 1                           4.04 to 1
=========================== ============================================================ ============

Each partition's x position is a multiple of the 0.48 um site. A partition and a channel span exactly 2710
sites (1300.80 um), so every channel measures 30.24 um. The aspect bounds the band. At a width of 5172.96 um
the band can be at most 181.9 um high, and each 10 um less of partition width takes 10 um off that bound.

Band height
-----------

The band is sized at its widest cut, which lies at the centre, between the pins of u_part1 and those of
u_part2. Each partition has 255 pins on its south edge, clustered at the middle of the edge, and 178 of
them lead to the top's logic at the centre: 73 of the partial sum, 30 of power, 35 of the reference
candidate, 12 of alignment status and 28 of configuration and status. Across that cut run the buses of
two partitions (356 wires), the broadcasts back to all four (reference 35, alignment 4, shared
configuration 16) and about 20 wires of reset, scan and clock, some 430 in all. The placed design shows
560 signal nets across the centre and at most 580 just east of it, since the top's own logic spreads
along the band.

Only Metal3 and Metal5 run along the band, each with a track every 0.42 um. The router keeps 15% of Metal3
and 5% of Metal5 for the cells' own wiring, which leaves 2.02 and 2.26 tracks per micron of band height,
4.29 in all. The 580 wires then need 135 um. The turns under the partitions' pin clusters, where 180 wires
enter the band within 121 um, and the space below the partitions take the rest. The band holds 43 rows
from 0.84 um above the south edge to 163.38 um, and the 2.94 um above them hold no cells, so that no
supply rail lies on the partitions' edge and the partition pins are reached through that space.

The rows keep 0.84 um, two Metal1 pitches, inside the south and north edges. The rails of the outer rows
and the via stacks that feed them then stay within the outline, where on rows from the edge they reached
0.63 um past it. The floorplan would snap the core to whole rows from the die's origin, so
flow/mrc_top/floorplan.tcl makes the core and its rows again from the inset.

A global route of the placed design measured this choice (see the runs table). The remote ports' wires
stay in the north margin.

Macros
------

================ ======================================== ============== ============== =====================
macro            master                                   size (um)      orientation    place
================ ======================================== ============== ============== =====================
u_part0 to 3     mrc_part                                 1270.56 x 1100 R0             north edge, in a row
reciprocal table RM_IHPSG13_1P_256x16_c2_bm_bist, two     236.8 x 118.78 MX             south edge, east end
================ ======================================== ============== ============== =====================

The tables stand side by side at the east end of the south edge (x 4679.04 to 5172.64 um), mirrored so that
their pins face the band. The east one is within a site of the east edge, and the west one is set 20.16 um
away and then snapped to the site grid, which leaves a gap of 20.0 um. Beside the centre they closed three
quarters of the band's Metal3 at the widest cut, while at the east end fewer than 170 wires cross them.
Their read data is registered at the pins, so the 2.3 mm to the centre lies on paths between registers. Each
has a placement blockage 5 um wide on its sides and on its pin edge, which leaves room for the read-data
registers at the pins, and the rows stop one site short of it. The partition row, including the channels, is
a placement blockage too. Rows are removed under the partitions and their channels.

Pins
----

============================== =========== ================================================================
ports                          edge        place
============================== =========== ================================================================
rem_data, rem_valid, rem_ready north       straight above the partition pin that each port reaches, on its
                                           layer (Metal4), so in remote order from west to east
cfg_data, cfg_valid, cfg_ready south       at the centre, Metal2, 1.44 um apart
out_valid, out_ready, out_data south       east of the configuration stream, likewise
scan_in, scan_en, test_mode,   west        inside the band from y = 30.24 um, Metal3, 5.04 um apart, in
rst_n, clk, scan_out                       this order from south to north
============================== =========== ================================================================

Power
-----

The top's supply pins are its TopMetal2 straps. The partitions' supply pins are TopMetal1 straps, and a macro
grid that only connects TopMetal1 to TopMetal2 joins them to the top's straps.

============ ================================================ ========= ======== =====================
layer        use                                              width     pitch    where
============ ================================================ ========= ======== =====================
Metal1       rails of the cell rows                           0.44 um   3.78 um  band, north margin
Metal5       straps across the tables' Metal4 supply stripes  2.0 um    20 um    over each table
TopMetal1    straps, VDD and VSS 20 um apart                  2.2 um    40 um    band, north margin
TopMetal1    straps, VDD and VSS 8 um apart                   2.2 um    1 pair   each channel
TopMetal1    straps of each table's grid                      2.2 um    20 um    over each table
TopMetal2    straps, VDD and VSS 20 um apart                  8.0 um    40 um    whole strip
TopMetal2    one pair in the north margin                     3.0 um             north margin
============ ================================================ ========= ======== =====================

The top's TopMetal1 straps stop at the partitions. Obstructions over the partitions cut them while the grid
is built and are then removed. The north margin's rails are fed by the channel straps and the margin's
TopMetal2 pair.

Routing layers, antennas and scan
---------------------------------

Signals route on Metal2 to TopMetal1, the clock on Metal3 to Metal5, and TopMetal2 carries only power.
Global routing keeps 50% of Metal2, 15% of Metal3 and TopMetal1, and 5% of Metal4 and Metal5 for the
cells' own wiring. The low shares on the two layers along the band follow from the centre cut above, and
those on the two upright layers from the pin clusters, where each partition's 255 south pins come down
into the band within 121 um.

The partition's abstract has no antenna values. Before global routing, an sg13g2_antennanp is placed at
each partition input and beside each top gate that a partition output drives (flow/mrc_top/antennas.tcl).

Every flop of the top is replaced by its mux-D scan twin after the floorplan. After global placement the
scan flops are dealt west to east into eight segments and stitched along the rows. Segment i starts at
u_part1's scan_out[i], and ends in a lockup latch (scan_lockup_i, sg13g2_dllrq_1, open while clk is low)
that drives u_part2's scan_in[i]. scripts/check_floorplan.tcl holds the placed design and the flow settings
to the figures of this page.

Clock
-----

clk enters on the west edge inside the band. The tree builder runs a buffered trunk along the band to the
four partitions' clock pins and to the clusters of the top's registers, at most 8 loads a buffer, its cells up
to 1200 um apart and a sg13g2_buf_16 at the root, 9 to 17 cells deep. It takes each partition's insertion delay from the max_clock_tree_path and
min_clock_tree_path arcs of its timing view and balances the top's registers against the partitions'
registers, with a skew limit of 0.1 ns. After detailed routing the tree is evened out again on extracted
wires. scripts/clock_arrivals.tcl
measures the arrivals at the registers of both levels, adding the view's insertion delay at each
partition's clock pin, since the sign-off figures count only the top's own registers (make clock-arrivals).
On the layouts of release 1.0 and 1.1 the top's registers are 2.8 ns behind clk at the slow corner and the partitions'
registers 0.10 to 0.13 ns ahead of them. In release 2.0, whose partitions clock many registers through gates, the
top's registers are 3.66 ns behind clk and the partitions' latest registers 0.19 to 0.32 ns ahead of them
(*Konin-MRC integration notes*, section Clock).

A trunk of the top's own, from clk to the centre with arms of equal length to the four clock pins, was built
and timed (runs record "Top clock trunk"). It cut the clock derates' cost on the paths between the partitions and
the top, but the band's Metal5, full of the partitions' buses, made its wide nets jog through many vias, and
sign-off's worst setup came out no better in three runs, so the tree builder's tree is kept. The derates cost the
top's worst path, inside the combiner, 0.04 ns. Their largest cost, 0.37 ns, lies on the input ports, whose
delays count from the mean arrival at the port registers, and no trunk removes it other than through latency.
