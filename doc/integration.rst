Konin-MRC integration notes
===========================

Konin-MRC is delivered as one hard block, a strip that is placed between the FFT block to the north and the
uplink framer to the south. It contains four instances of the hardened partition mrc_part and the top logic
mrc_top, and it has one clock and one reset. These notes give what is needed to place, connect and time the
block. Its ports are defined in *Konin-MRC interface*, and its sizes are derived in *Konin-MRC design
specification*, section Floorplan. Every figure below names the run or make target that made it.

Release 2.4 is the design as delivered. It repairs a join fault and the tag of an RE read by no partition in
release 2.3's RTL (runs record "Release 2.4 join and tag repairs"), as release 2.3 repaired two join faults of
release 2.2's, and both levels are laid out again from the repaired RTL, so synthesis, placement, clock trees and
routing are new. The partition has two more ports, align_passed and align_past, on its south edge; the strip's ports
and pin orders are unchanged. The interface changes only where a repair makes a stated rule true, and *Konin-MRC
interface* gives the rules as repaired. The figures below are release 2.0's unless they name a run of release 2.1,
2.2, 2.3 or 2.4, and the clock,
scan and flat-timing figures of release 2.0 were not measured again on the later layouts except where a row or
sentence names a later run. Release 2.0 is a new
implementation of both levels, with new synthesis, floorplan, placement, clock trees and routing, of release 1.3's
RTL with clock gates added to save power. Releases 1.1 to 1.3 were functional ECOs on release 1.0's layouts (runs
records "Release 1.1 weight-store ECO", "Release 1.2 power ECO" and "Release 1.3 disable ECO"), and their changes
are part of the RTL of release 2.0. Its function at the ports is that of release 1.3. A partition takes a dropped or
disabled remote's weight power back from the power that it sent for the next RB and holds the combiner's reads while
it does so, and a remote's STATUS bit REMOTE_MISALIGNED is set only while the remote is enabled.

For the chip nothing changes at the ports, the pins or the outlines. The interface, the partition's outline of
1270.56 x 1100 um, its pins and pin shapes, the strip's outline of 5172.96 x 1279.32 um and the strip's pins are
those of release 1.3, placed by the same flow scripts, so a floorplan made for release 1.3 takes release 2.0
unchanged. The pin sections of both levels' final DEFs equal those of release 1.3. The clock trees of both levels
are new, and the clock reaches the registers later than in release 1.3 (section Clock). Both levels have more clock
gates, as the table below gives. Every gate is an mrc_clock_gate, the kit's cell sg13g2_slgcp_1, with scan_en as
its test enable.

========= ========== =========== ===================================================================================
level     gates      new in 2.0  registers behind the new gates
========= ========== =========== ===================================================================================
mrc_part  18         11          the write stages of the four alignment remotes, the reference chain, the
                                 start-of-symbol records, the lane's channel-estimation registers, and four groups
                                 of the weight store: commands, read data, prefetched weights and power squares
mrc_top   15         15          each of the 15 output-FIFO entries of mrc_out_merge
========= ========== =========== ===================================================================================

The gates are counted as cells sg13g2_slgcp_1 in the routed netlists of both levels. The partition's seven other
gates are those of release 1.3, one on its lane and three on each of the lane's two carrier slots. The power on the
workload run at sign-off's power corner falls to 23.25 mW for a partition and 113.5 mW for the strip, from 36.7 mW
and 172.8 mW in release 1.3 (section Power). The timing figures below are of release 2.0.

After a drop by the alignment check, or a disable of a joined remote, the strip issues no read for some tens of
cycles while the partition takes the power back. A dropped remote's STATUS bit REMOTE_MISALIGNED is set through
that time, and a disabled remote's is not (*Konin-MRC interface*, section Joining the sector). The REs behind the
hold queue, and their latency may exceed 17 cycles, as after a remote that leaves the sector. A remote that leads
the others by up to 128 elements can fill its buffer during the hold, and its rem_ready then falls until the reads
go on. No element is lost.

Hand-off views
--------------

``make handoff`` builds every view of release 2.0 from a clean checkout into build/handoff/, from the final
databases of both levels that sign-off judged in runs so20-part and so20-top, and writes build/handoff/manifest.txt
with the commit and each file's size and SHA-256. Nothing it builds is committed. In a clean checkout of release
2.0 (run release20) it wrote 67 files, and six of its seven checks passed. The Liberty check failed on the strip's
rem_ready at the slow corner, as below.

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

The extraction per corner reads the final DEF in the layout program with the platform's rules and the technology
LEF's cut resistance, and scales the capacitance to 1.12 of nominal at the slow corner and 0.88 at the fast one,
with nominal resistance. ``make handoff`` compares the pin-order files with the orders of this document by
``scripts/check_pin_orders.py``, which fails on any difference, and with the pin orders of the reference DEFs that
HANDOFF_REFERENCE_TOP_DEF and HANDOFF_REFERENCE_PART_DEF name, which they must equal. These default to the DEFs
being handed off, so they must be set to an earlier release's final DEFs for the comparison to mean anything. In
run release20 they named release 1.0's final DEFs, and the pin orders of release 2.0 equal them and this document's
(672 north and 76 south pins).

Both levels' Liberty carry the derates of the constraints, 5% late and 5% early, in their checks and in their
clock-to-output arcs. The instance of the strip must therefore not be derated again in the chip's timing.
``make handoff`` checks that each port group's Liberty figure lies within 0.02 ns of flat timing of the same
layouts at the slow and the fast corner (runs record "Strip Liberty with the late derate"). The strip's models are
written from flat timing of both netlists with each level's parasitics. On the views of release 2.3 (run
release23) every group of both levels lies within 0.0086 ns (runs record "Release 2.3 join repairs"), and on those
of release 2.4 (run release24b) within 0.0099 ns, at refi_data[16] in the partition's slow view. The
views of release 1.0 gave the output arcs without the derate, up to 0.24 ns early at the slow corner.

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
* The partition's south pins lie 574.32 to 696.72 um from its west side and face the band.
* The partition's north pins carry its four remote streams and line up with the strip's pins of the same remotes.

Clock
-----

clk enters on the west edge of the band. The top's tree runs along the band to the clock pin of each partition,
at 626.40 um from its west side on its south edge, and to the top's registers, and it delivers the clock to each
partition pin earlier than to the top's registers, so that the registers of both levels see the clock at about the
same time. The same pin carries the shift clock in scan. Each gated register group is clocked through its gate;
inside the partition the lane's gate stands 120 um in from the clock pin and is driven by the pin's own net. The
figures below, in ns, are from the layouts of release 2.4 (run flow24e, whose DEFs equal run release24b's) on the
extraction of each corner, as ``make clock-arrivals`` gives them. The partition's insertion delay is that of its
timing view at the slew of each instance's clock pin.

========================================================== ===================== =====================
figure                                                     slow corner           fast corner
========================================================== ===================== =====================
partition insertion delay, clock pin to registers (late)   1.32 to 1.34          0.57
clk to the partitions' clock pins                          1.67 to 1.73          0.78 to 0.82
clk to the top's registers (mean, least to most)           3.29 (3.21 to 3.41)   1.47 (1.44 to 1.52)
skew across both levels, late                              0.41                  0.17
========================================================== ===================== =====================

The top's mean arrival comes later than the partitions' latest registers by 0.22 to 0.30 ns at the slow corner and
by 0.07 to 0.12 ns at the fast corner, most at u_part1 at the slow corner. The partition's budget for its remote
inputs keeps 0.3 ns of that skew (*Konin-MRC partition port budgets*, section Exceptions). Flat timing, which takes
the arrivals of the routed trees, gives every remote input of the four instances a setup slack of at least +0.529
ns at the slow corner (u_part0/rem_valid[2], run flow24e; section Flat timing). In release 2.0 the top's mean came
0.19 to 0.32 ns after the partitions' latest registers, and in release 1.3, on release 1.0's trees, 0.07 to 0.10 ns.
The first layout of release 2.4's RTL had the lane's gate where global placement left it, a partition tree 0.41 ns
deeper, and the top's registers 0.56 to 0.71 ns after the partitions', which failed setup (runs record "Release 2.4
join and tag repairs", section Layout).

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

The chain lengths below are those of release 2.0, as the scan shift simulation of the routed netlists counted
them (``make scan-part`` and ``make scan-top``, which ``make checks-own`` ran in run so20). The partition's eight
segments hold its 3,363 registers and differ by one flop at most. The top's segments agree with the floorplan check
of the placed top in the same run, which found 1,795 scan flops and no plain flop.

====== ============================ ============== =====================
chain  flops, each partition's part  flops, top's   flops, whole chain
====== ============================ ============== =====================
0      420                          225            1,905
1      420                          225            1,905
2      421                          225            1,909
3      420                          225            1,905
4      420                          225            1,905
5      421                          225            1,909
6      420                          225            1,905
7      421                          220            1,904
====== ============================ ============== =====================

Shift runs with scan_en and test_mode at 1 and clk at 50 MHz: load a chain's bits at scan_in[k] on rising clock
edges, and the bit loaded first reaches scan_out[k] after as many edges as the chain has flops. Capture runs with
scan_en at 0 at the shift clock. scan_en is the test enable of every clock gate of both levels, so every gate is
open in shift and every gated register shifts. The SRAMs are not in the chains and their BIST inputs are tied off
inside the block. ``make scan-part scan-top`` shifts a pattern through every chain of the routed netlists.

scan_en is held at 0 in func and timed as an input in shift (*Konin-MRC design specification*, section Modes). Its
fall before a capture edge and its rise after it reach every scan enable and every clock gate's test enable within
one shift period, with the shift budget of 5.0 ns at the strip's scan_en port. In release 2.4 the worst slack from
the port in flat timing is setup +0.889 ns (slow, at the test enable of u_part3's u_align.u_tags.u_record_gate) and
hold +0.127 ns (fast, at the scan enable of u_combine.low_q[40]) (run release24b, ``make scan-enable``). At-speed capture is not a mode of the block.

Power
-----

The block has one supply pair, VDD and VSS, and no power ring. Its supply pins are TopMetal2 straps that run east
to west over the whole strip. The chip's grid joins these straps, and the chip routes no signal over the strip.
Inside the block the TopMetal2 straps are joined by TopVia2 to the partitions' supply pins, which are TopMetal1
straps over the full height of each partition, and to the TopMetal1 straps of the band. The static drop limit of
3% is shared out as 2% to the partition and 1% to the top, and the chip's drop comes on top of both.

=================================================== ================== ======================================
figure                                              value              run
=================================================== ================== ======================================
static drop in a partition, worst rail (VDD)        0.106% (1.27 mV)   so20-part, ir
static drop in the top, worst rail (VSS)            0.316% (3.80 mV)   so20-top, ir
static drop of partition and top together (VSS)     0.398%             ``make checks-own`` in run so20
power of the strip on the workload run              113.5 mW           so20-top, power
power of one partition on the workload run          23.25 mW           so20-part, power
supply current of the strip on the workload run     94.6 mA            so20-top, power, at 1.2 V
supply current of one partition on the workload run 19.4 mA            so20-part, power, at 1.2 V
=================================================== ================== ======================================

The power is taken at sign-off's power corner (typical, 1.2 V, 25 C) with the activity of the workload run, and the
supply currents are those powers at 1.2 V. The strip's figure counts each partition with so20-part's 23.25 mW.
Release 1.3 took 172.8 mW for the strip and 36.7 mW for a partition (runs power13-top and power13-part), so the
strip takes 34% less and a partition 37% less. Both figures lie below the targets of 155.5 mW and 33.0 mW
(*Konin-MRC design specification*, section Power and clock gating), which sign-off's goals check confirms in
so20-top and so20-part. The runs record "Release 2.0 power recovery" splits the power by group and by unit.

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
flat slack beside the budgeted slack of every port of all four instances. ``make checks-own`` runs it. In run so20
it ran on the layouts of release 2.0, wrote 13,472 figures and found no violation, in run release22 it did the
same on the layouts of release 2.2 (worst setup +0.078 ns at u_part0/align_arm, worst hold +0.092 ns at
u_part0/rem_data[118]), and in run release23 on those of release 2.3 (worst setup +0.103 ns at u_part2/psum_q[0],
worst hold +0.104 ns at u_part1/clk). In run release24b, on the layouts of release 2.4, it wrote 13,536 figures and
found no violation (worst setup +0.093 ns at u_part0/pwr_data[15], worst hold at a port +0.109 ns at
u_part0/rem_data[138]); the first layout of release 2.4's RTL (run release24) had three setup misses at the slow
corner into u_part0, at align_go, align_join and align_arm. The table below is release 2.0's.

============================== ============== =========================================
figure                         slack (ns)     where
============================== ============== =========================================
worst setup, func, slow        +0.1037        u_part0/align_go
worst hold, func, fast         +0.0345        u_part3/rem_data[121]
worst setup, shift             0.0000         u_part3/clk, where the lockup latches borrow
============================== ============== =========================================

Every partition port's flat slack is non-negative. The flat slack lies below the budgeted slack in 1,783 of the
figures, on the ports where the top uses more than its share of the budget. In 160 figures only the budget has a
path, since the port is unused or constant at the top. In release 1.3's own checks the worst setup was +0.118 ns at
u_part3/align_active and the worst hold +0.090 ns at u_part0/rem_data[123].

Open items
----------

The partition of release 2.4 is signed off. In a clean checkout (run release24b) its sign-off gave SIGNOFF PASS with
30 checks, and the top's gave SIGNOFF OPEN with 30 checks passed and its mutants check open, so the strip is not
signed off on that one check. Its timing closes: setup +0.093 ns and hold +0.103 ns at sign-off, and flat timing of
both levels finds no violation. The items below stay open.

* The top's mutants check caught 24 of 30 mutants against a bar of 26 (release24b). None of the six survivors left is in the clock gates, and they change no
  port under any specified input. signoff/pending gives each with its reason.
* With remotes joined, a CARRIER write that disables every carrier is never committed, since no start of symbol is
  read again, so the lane's own clock gate stays open and clocks the lane (*Konin-MRC design review*, P3). A fix
  changes function, so it is not part of release 2.4.
* After a misplaced start of symbol in a partition's leading remote, RB 0 of the next symbol is combined with the
  weights of another RB too, as *Konin-MRC interface*, section Joining the sector, says. The RTL is not changed for
  it (runs record "Release 1.2 power ECO", section Findings).
* The top's global route of release 2.4 ends with 6 tracks of overflow and the partition's with 1,170, all on
  edges with free tracks beyond the global router's adjusted capacity, and the detailed router ends clean at both
  levels. The band's centre is the strip's tightest cut, so logic added to the top should be
  placed with it in mind (*Konin-MRC design specification*, section Floorplan).
