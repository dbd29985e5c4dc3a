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

The outline follows from the partition outline, the channels, the band and the north margin. Until the
partition's abstract is built, the partition outline is the plan's estimate of 1340 x 1100 um, and the
figures below that rest on it are estimates.

=========================== ============================================================ ============
item                        derivation                                                   value
=========================== ============================================================ ============
partition outline           from the abstract (estimate)                                 1340 x 1100 um
channel                     63 sites of 0.48 um, plain, no cells                         30.24 um
band                        42 rows of 3.78 um, from the centre cut below                158.76 um
north margin                pin stubs and two rows of port buffers                       11.34 um
width                       4 partitions and 3 channels, rounded up to the site grid     5450.88 um
height                      band, partition and north margin                             1270.10 um
area                        width times height, within the specification's 7 mm2         6.923 mm2
aspect                      width over height, at least 4 to 1                           4.29 to 1
=========================== ============================================================ ============

Each partition's x position is a multiple of the 0.48 um site, so the channels measure 29.92 to 30.40 um.
With the partition's abstract as built, 1845.12 x 1100 um, the same derivation gives a strip of
7471.20 x 1270.10 um, 9.49 mm2, which is over the specification's 7 mm2.

Band height
-----------

The band is sized at its widest cut, just west and east of the centre. Each partition has 356 pins on its
south edge, clustered at the middle of the edge. The lane sums, power partials and reference candidates of
two partitions, and the broadcasts back to them, cross that cut on the two horizontal signal layers, Metal3
and Metal5, whose tracks are 0.42 um apart. If nearly all 712 wires of two partitions cross, they fill
712 x 0.42 / 2 = 150 um of tracks, which sets the band at 42 rows. The cell rows of the band lie under those
tracks. At 159 um the band leaves 3 um of the height to the 7 mm2 limit unused, since the next row would
put the strip within 0.2% of it.

Note that the router derates Metal3 and Metal5 to leave room for the cells' own wiring, so the band carries
the 712 wires only where the adders of the lane sums are placed near the partitions they serve. The first
global routes show that this does not hold yet (see the runs table).

Macros
------

================ ======================================== ============== ============== =====================
macro            master                                   size (um)      orientation    place
================ ======================================== ============== ============== =====================
u_part0 to 3     mrc_part                                 1340 x 1100    R0             north edge, in a row
reciprocal table RM_IHPSG13_1P_256x16_c2_bm_bist, two     236.8 x 118.78 MX             south edge, beside
                                                                                        the centre
================ ======================================== ============== ============== =====================

The tables stand on the south edge, one on each side of the centre with 120 um between them for the south
ports, mirrored so that their pins face the band. Each has a placement blockage 5 um wide on its sides and on its pin edge, which leaves room for the
read-data registers at the pins. The partition row, including the channels, is a placement blockage too.
Rows are removed under the partitions and their channels, and the row cutter's halo is zero.

Pins
----

============================== =========== ================================================================
ports                          edge        place
============================== =========== ================================================================
rem_data, rem_valid, rem_ready north       straight above the partition pin that each port reaches, so in
                                           remote order from west to east
cfg_data, cfg_valid, cfg_ready south       at the centre between the tables, Metal2, 1.44 um apart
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

Routing layers and scan
-----------------------

Signals route on Metal2 to TopMetal1, the clock on Metal3 to Metal5, and TopMetal2 carries only power.

Every flop of the top is replaced by its mux-D scan twin after the floorplan. After global placement the
scan flops are dealt west to east into eight segments and stitched along the rows. Segment i starts at
u_part1's scan_out[i], and ends in a lockup latch (scan_lockup_i, sg13g2_dllrq_1, open while clk is low)
that drives u_part2's scan_in[i]. scripts/check_floorplan.tcl holds the placed design and the flow settings
to the figures of this page.
