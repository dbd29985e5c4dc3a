Konin-MRC integration notes
===========================

Konin-MRC is delivered as one hard block, a strip that is placed between the FFT block to the north and the
uplink framer to the south. It contains four instances of the hardened partition mrc_part and the top logic
mrc_top, and it has one clock and one reset. These notes give what is needed to place and connect the block. Its
ports are defined in *Konin-MRC interface*, and its sizes and budgets are derived in *Konin-MRC design
specification*, sections Floorplan and Timing budgets. Figures that come from layout runs are marked as not yet
measured.

Partition placement
-------------------

The four instances stand in one row along the north edge of the strip, u_part0 at the west end. All four are
placed in R0, without mirroring or rotation, so one pin plan, one abstract and one budget set serve all
four. Their origins are those of the layout run, with the one-lane outline of 1270.56 x 1100 um and a band of
166.32 um.

========== ============== ============== ======================================
instance   x origin (um)  y origin (um)  neighbours
========== ============== ============== ======================================
u_part0    0.00           166.32         west edge of the strip, u_part1
u_part1    1300.80        166.32         u_part0, u_part2
u_part2    2601.60        166.32         u_part1, u_part3
u_part3    3902.40        166.32         u_part2, east edge of the strip
========== ============== ============== ======================================

The following rules hold for all four placements.

* Each partition stands a short gap below the north edge of the strip, and its south edge abuts the band.
* The channels between partitions are plain and hold no cells.
* The partition obstructs Metal1 to Metal5, and the top routes no signal over it.
* The partition's south pins are clustered at the middle of its south edge and face the band.
* The partition's north pins carry its four remote streams and line up with the strip's pins of the same remotes.

Clock
-----

clk enters on the west edge of the band. A trunk runs along the band to the clock pin of each partition, at the
middle of its south edge, and to the top's registers. The top's tree is built to deliver the clock to each
partition pin earlier than to the top's registers by the partition's insertion delay, so registers on both sides of
a partition port are clocked together. The same pin carries the shift clock in scan.

========================================================== ==================
figure                                                     value
========================================================== ==================
partition insertion delay, clock pin to registers          not yet measured
strip insertion delay, clk pin to registers                not yet measured
spread of clock arrival at the four partition pins         not yet measured
skew at the registers of partition ports                   not yet measured
========================================================== ==================

Reset
-----

rst_n enters on the west edge and may be asserted at any time. The strip releases it through a two-register
synchronizer and distributes the synchronized reset along the band to the top's registers and to the rst_n pin of
each partition. In test_mode the synchronizer is bypassed and rst_n acts directly. While reset is active rem_ready,
cfg_ready and out_valid are low, so a neighbour may keep its valid high and nothing is taken. The first cycle in
which a transfer is accepted is given in *Konin-MRC interface*, section Reset.

Scan
----

There are eight chains, and each segment ends in a lockup latch. Chain k passes, in this order:

#. scan_in[k] on the west edge
#. segment k of u_part0, then of u_part1
#. segment k of the top
#. segment k of u_part2, then of u_part3
#. scan_out[k] on the west edge

Shift runs with scan_en and test_mode at 1 and clk at 50 MHz. The chain lengths are not yet measured. The SRAMs are
not in the chains and their BIST inputs are tied off inside the block.

Power
-----

The block has one supply pair, VDD and VSS, and no power ring. Its supply pins are TopMetal2 straps that run east
to west over the whole strip. The chip's grid joins these straps, and the chip routes no signal over the strip.
Inside the block the TopMetal2 straps are joined by TopVia2 to the partitions' supply pins, which are TopMetal1
straps over the full height of each partition, and to the TopMetal1 straps of the band. The static drop inside the
block is shared between the levels as given in *Konin-MRC design specification*, section Power grid, and the
chip's drop comes on top of that.

================================================ ==================
figure                                           value
================================================ ==================
static drop in a partition, VDD and VSS          not yet measured
static drop in the top, VDD and VSS              not yet measured
power on the workload run                        not yet measured
================================================ ==================

Pin orders
----------

Pin layers and exact coordinates are set by the pin scripts and will be read from the delivered LEF. The orders
below are fixed.

North edge
~~~~~~~~~~

The north edge carries the 16 remote streams in the FFT block's remote order, remote 0 at the west end. Remote r
is served by partition p = r div 4 as its local remote k = r mod 4. The strip's rem_data[40r+39:40r] connects to
rem_data[40k+39:40k] of partition p, and each of the strip's north pins lies directly above the partition pin that
it reaches. The 42 pins of a remote form one group, in which the order from west to east is rem_data[40r] to
rem_data[40r+39], then rem_valid[r] and rem_ready[r]. Each group lies in a window of its partition's north edge
above open rows, beside an alignment macro for local remotes 0 and 3 and over the centre for local remotes 1 and 2.

======= ========== ============== ======= ========== ==============
remote  partition  local remote   remote  partition  local remote
======= ========== ============== ======= ========== ==============
0       u_part0    0              8       u_part2    0
1       u_part0    1              9       u_part2    1
2       u_part0    2              10      u_part2    2
3       u_part0    3              11      u_part2    3
4       u_part1    0              12      u_part3    0
5       u_part1    1              13      u_part3    1
6       u_part1    2              14      u_part3    2
7       u_part1    3              15      u_part3    3
======= ========== ============== ======= ========== ==============

South edge
~~~~~~~~~~

The south edge carries the configuration stream and the combined output stream in one group at the centre of
the strip (x 2532 to 2640 um as built). The two reciprocal macros stand at the east end of the south edge, away
from the group. From west to east the order is:

#. cfg_data[0] to cfg_data[31], cfg_valid, cfg_ready
#. out_valid, out_ready, out_data[0] to out_data[39]

West edge
~~~~~~~~~

The west edge carries clock, reset and scan within the band, with the clock near the middle of the group. From
south to north the order is:

#. scan_in[0] to scan_in[7], scan_en, test_mode
#. rst_n, clk
#. scan_out[0] to scan_out[7]

Hand-off views
--------------

Every view is built by the repository's Makefile from a clean checkout. None has been built yet.

============ ===================================================================================
view         contents
============ ===================================================================================
GDS          the strip with the four partitions and all 26 SRAMs merged
LEF          the strip's abstract, with its TopMetal2 supply pins, and the partition's abstract
Liberty      timing models of the strip and of the partition at the slow and fast corners in func
netlist      the routed Verilog of the top with the partitions as instances, and of the partition
SPEF         parasitics of each level at each corner
SDC          the strip's constraints for func and shift, and the partition's budgets
============ ===================================================================================

The flat timing reports of both levels in both modes, with the flat slack of each partition port beside its
budgeted slack, and these pin orders complete the hand-off.
