Konin-MRC integration notes
===========================

Konin-MRC is delivered as one hard block, a strip that is placed between the FFT block to the north and the
uplink framer to the south. It contains four instances of the hardened partition mrc_part and the top logic
mrc_top, and it has one clock and one reset. These notes give what is needed to place, connect and time the
block. Its ports are defined in *Konin-MRC interface*, and its sizes are derived in *Konin-MRC design
specification*, section Floorplan. Every figure below names the run that made it.

Release 1.3 is the design as delivered. It is release 1.2 with a functional ECO on both finished levels: a
disable of a joined remote by REMOTE_EN takes the remote's weight power back as a drop does, and a remote's STATUS
bit REMOTE_MISALIGNED is set only while the remote is enabled (runs record "Release 1.3 disable ECO"). Release 1.2
was release 1.1 with a functional ECO on both levels: a partition takes a dropped remote's weight power back from
the power that it sent for the next RB, and holds the combiner's reads while it does so (runs record "Release 1.2
power ECO"); release 1.1 was release 1.0 with a functional ECO of four gates in the partition (runs record "Release
1.1 weight-store ECO"). The partition's pins, pin shapes, outline, LEF and grid are those of release 1.0, and so are
the strip's, so a floorplan made for release 1.0 takes release 1.3 unchanged. The clock trees of release 1.0 stay;
the partition's has three more leaf buffers for the registers of release 1.2, and release 1.3 adds no register. The
timing figures below are of release 1.3.

After a drop by the alignment check, or a disable of a joined remote, the strip issues no read for some tens of
cycles while the partition takes the power back. A dropped remote's STATUS bit REMOTE_MISALIGNED is set through
that time, and a disabled remote's is not (*Konin-MRC interface*, section Joining the sector). The REs behind the
hold queue, and their latency may exceed 17 cycles, as after a remote that leaves the sector. A remote that leads
the others by up to 128 elements can fill its buffer during the hold, and its rem_ready then falls until the reads
go on; no element is lost.

Hand-off views
--------------

``make handoff`` builds every view of release 1.3 from a clean checkout into build/handoff/, from the databases
that sign-off judged (both levels after their ECOs), and writes build/handoff/manifest.txt
with the commit and each file's size and SHA-256. Nothing it builds is committed.

============ ==================================================================== ===========================
view         contents                                                             built from
============ ==================================================================== ===========================
GDS          the strip with the four partitions and all 26 SRAMs merged, and the  the final GDS of each level
             partition alone
LEF          the strip's abstract with its TopMetal2 supply pins, and the         the final database
             partition's abstract
Liberty      the strip and the partition in functional mode at the slow, typical  one session a corner, on
             and fast corners                                                     that corner's extraction
netlist      routed Verilog of the top with the partitions as instances, and of   the final database
             the partition
SPEF         each level at each corner                                            the extraction per corner
SDC          the strip's constraints for func and shift, and the partition's      constraints/
             budget set
flat timing  both levels on extracted parasitics, func and shift, slow and fast,  make flat-timing
             with the flat slack beside the budgeted slack of every port of all
             four instances
pin orders   north (FFT block) and south (framer) pins with layer, centre and     the final DEF
             order
============ ==================================================================== ===========================

The extraction per corner reads the final DEF in OpenROAD with the platform's rules and the technology LEF's cut
resistance, and scales the capacitance to 1.12 of nominal at the slow corner and 0.88 at the fast one, with
nominal resistance. The pin-order files are compared with the orders of this document by
``scripts/check_pin_orders.py``, which fails on any difference, and with the pin orders of release 1.0's final
DEFs, which they must equal.

Both levels' Liberty carry the derates of the constraints, 5% late and 5% early, in their checks and in their
clock-to-output arcs. The instance of the strip must therefore not be derated again in the chip's timing. Each port
group's Liberty figure lies within 0.02 ns of flat timing of the same layouts at the slow and the fast corner,
which ``make handoff`` checks (runs record "Strip Liberty with the late derate"). The views of release 1.0 gave the
output arcs without the derate, up to 0.24 ns early at the slow corner.

Partition placement
-------------------

The four instances stand in one row along the north edge of the strip, u_part0 at the west end. All four are
placed in R0, without mirroring or rotation, so one pin plan, one abstract and one budget set serve all four.
The partition is 1270.56 x 1100 um, the strip 5172.96 x 1279.32 um, and the band below the partitions is
167.16 um high.

========== ============== ============== ======================================
instance   x origin (um)  y origin (um)  neighbours
========== ============== ============== ======================================
u_part0    0.00           167.16         west edge of the strip, u_part1
u_part1    1300.80        167.16         u_part0, u_part2
u_part2    2601.60        167.16         u_part1, u_part3
u_part3    3902.40        167.16         u_part2, east edge of the strip
========== ============== ============== ======================================

* Each partition stands 12.16 um below the north edge of the strip, and its south edge abuts the band.
* The channels between partitions are 30.24 um wide, plain, and hold no cells.
* The partition obstructs Metal1 to Metal5, and the top routes no signal over it.
* The partition's south pins lie 574.56 to 695.52 um from its west side and face the band.
* The partition's north pins carry its four remote streams and line up with the strip's pins of the same remotes.

Clock
-----

clk enters on the west edge of the band. The top's tree runs along the band to the clock pin of each partition,
at 625.44 um from its west side on its south edge, and to the top's registers, and it delivers the clock to each
partition pin earlier than to the top's registers by about the partition's own insertion delay. The same pin
carries the shift clock in scan. The figures below, in ns, are from the layouts of release 1.3 on the extraction of
each corner (make clock-arrivals-eco3).

========================================================== ===================== =====================
figure                                                     slow corner           fast corner
========================================================== ===================== =====================
partition insertion delay, clock pin to registers (late)   1.36                  0.57
clk to the partitions' clock pins                          1.33 to 1.37          0.70 to 0.72
clk to the top's registers (mean, least to most)           2.79 (2.75 to 2.84)   1.33 (1.31 to 1.35)
========================================================== ===================== =====================

The top's mean arrival comes later than the partitions' latest registers by 0.07 to 0.10 ns at the slow corner (0.10
to 0.13 ns in release 1.1: the partitions' latest registers are 0.03 ns later in release 1.2, whose only change to
the partition's tree is its three new leaf buffers; release 1.3 changes neither tree, and its arrivals equal release
1.2's to 0.01 ns). The partition's budget for its remote inputs keeps 0.3 ns of that skew (*Konin-MRC partition port
budgets*, section Exceptions).

Reset
-----

rst_n enters on the west edge and may be asserted at any time. The strip releases it through a two-register
synchronizer at the centre of the band and distributes the synchronized reset along the band to the top's
registers and to the rst_n pin of each partition. In test_mode the synchronizer is bypassed and rst_n acts
directly. While reset is active rem_ready, cfg_ready and out_valid are low, so a neighbour may keep its valid high
and nothing is taken. The first cycle in which a transfer is accepted is given in *Konin-MRC interface*, section
Reset.

Scan
----

There are eight chains of mux-D scan flops on clk. Chain k passes, in this order:

#. scan_in[k] on the west edge
#. segment k of u_part0, u_part1, u_part2 and u_part3, each ending in the partition's own lockup latch and a gate
   that holds its scan_out low while scan_en is low
#. the top's lockup latch scan_lockup_k beside u_part3's scan pins
#. one strip of the band's flops, walked from east to west
#. a gate that holds scan_out[k] low while scan_en is low, then scan_out[k] on the west edge

The chain lengths below are those of release 1.3, the same as release 1.2's, as the scan shift simulation of the
routed netlists counted them (make checks-own-eco3). Chain 0 of each partition starts with the 23 registers that the
ECO of release 1.2 added.

====== ============================ ============== =====================
chain  flops, each partition's part  flops, top's   flops, whole chain
====== ============================ ============== =====================
0      440                          225            1,985
1      418                          225            1,897
2      417                          225            1,893
3      418                          225            1,897
4      417                          225            1,893
5      418                          225            1,897
6      417                          225            1,893
7      418                          220            1,892
====== ============================ ============== =====================

Shift runs with scan_en and test_mode at 1 and clk at 50 MHz: load a chain's bits at scan_in[k] on rising clock
edges, and the bit loaded first reaches scan_out[k] after as many edges as the chain has flops. Capture runs with
scan_en at 0 at the shift clock. The SRAMs are not in the chains and their BIST inputs are tied off inside the
block. ``make scan-part scan-top`` shifts a pattern through every chain of the routed netlists.

Power
-----

The block has one supply pair, VDD and VSS, and no power ring. Its supply pins are TopMetal2 straps that run east
to west over the whole strip. The chip's grid joins these straps, and the chip routes no signal over the strip.
Inside the block the TopMetal2 straps are joined by TopVia2 to the partitions' supply pins, which are TopMetal1
straps over the full height of each partition, and to the TopMetal1 straps of the band. The static drop limit of
3% is shared out as 2% to the partition and 1% to the top, and the chip's drop comes on top of both.

================================================ ================== ===============================
figure                                           value              run
================================================ ================== ===============================
static drop in a partition, worst rail           0.046%             partition sign-off, ir
static drop in the top, worst rail               0.32%              top sign-off, ir
power of the strip on the workload run           172.8 mW           top sign-off, power
power of one partition on the workload run       36.7 mW            partition sign-off, power
================================================ ================== ===============================

Pin orders
----------

The pin-order files of the hand-off give each pin's layer and centre. The orders below are fixed.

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

Partition budgets
-----------------

One set of port delays in the partition's constraints (constraints/mrc_part.func.sdc and .shift.sdc) serves all
four placements. It is derived by class in *Konin-MRC partition port budgets*: a port with only a register at
the pin on one side leaves that side about 1.5 ns, and ports with logic on both sides split the period by their
estimated delays.

====================================== ========== ========== ========== ==========
ports                                  input max  input min  output max output min
                                       (ns)       (ns)       (ns)       (ns)
====================================== ========== ========== ========== ==========
remote streams (rem_*)                 3.1        0.0        2.8        0.0
configuration, align_commit,           4.5        0.1
refi_valid, refi_carrier
reference element (refi_data)          3.0        0.1
credit loop (align_go, align_join,     2.1        0.1
align_arm)
reset (rst_n)                          2.8        0.1
alignment, reference, partial sum,                           4.8        0.0
power and status outputs
scan inputs in functional mode         1.35       0.0
scan outputs in functional mode                              1.15       0.0
every port in scan shift               7.2        0.0        7.2        0.0
====================================== ========== ========== ========== ==========

Flat timing
-----------

``make flat-timing`` times both levels flat, the partitions by their routed netlists and parasitics, in both modes
at the slow and the fast corner, each corner on its own extraction, and writes build/checks/flat/table.txt with the
flat slack beside the budgeted slack of every port of all four instances (13,472 figures). ``make checks-own-eco3``
runs it on the layouts of release 1.3 into build/eco3/checks/flat/, and it finds no violation there.

============================== ============== =========================================
figure                         slack (ns)     where
============================== ============== =========================================
worst setup, func, slow        +0.118         u_part3/align_active
worst hold, func, fast         +0.090         u_part0/rem_data[123]
worst setup, shift             0.000          u_part3/clk, where the lockup latches borrow
============================== ============== =========================================

Every partition port's flat slack is non-negative. The flat slack lies below the budgeted slack in 1,937 of the
figures, since the top uses less than its share of the budget on most ports and more on a few. The figures are of
release 1.3 (``make checks-own-eco3``); release 1.2's worst setup port was the same at +0.123 ns, and release 1.1's
u_part3/psum_i[22] at +0.110 ns.

Open items
----------

The partition of release 1.3 is signed off (SIGNOFF PASS). The top is not: its sign-off ends SIGNOFF OPEN on the
mutants check alone, and the items below stay open.

* Mutants of the top: 24 of 30 caught against 26. The six survivors change no port under any specified input;
  signoff/pending gives each with its reason.
* A misplaced start of symbol in a partition's leading remote before the sector's first join rejects a trailing
  remote and stops the sector for about a subframe (*Konin-MRC interface*, section Joining the sector). The
  reset run covers it.
* After a misplaced start of symbol in a partition's leading remote, RB 0 of the next symbol is combined with the
  weights of another RB too, as *Konin-MRC interface*, section Joining the sector, now says; the RTL is not
  changed for it (runs record "Release 1.2 power ECO", section Findings).
* The top's sign-off runs DRC with the kit's main rules, as a release does above 10,000 cells. The extra rules
  passed in runs of their own on the strips of releases 1.0, 1.1 and 1.2 (runs top-extra-2, top-extra-3 and
  top-extra-5, runs record "Full sign-off runs").
