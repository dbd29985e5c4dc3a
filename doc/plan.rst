Konin-MRC design specification
==============================

Konin-MRC is the uplink maximal-ratio combiner of one sector in a distributed-antenna head-end chip, built in IHP
SG13G2 and clocked at 153.6 MHz. It takes post-FFT resource elements (REs) from 16 remotes, estimates the channel
of each remote on reference symbols against a configured reference remote, and sums the 16 branches, each
weighted by the conjugate of its estimate, into one normalized stream for the uplink framer. The block is a strip
between the FFT block to the north and the framer to the south. Four instances of one hardened partition
(mrc_part) stand in a row along the north edge and serve four remotes each. The top level (mrc_top) below them
broadcasts the reference element, sums the four partial sums, normalizes the result and decodes configuration.

What is seen at the ports and registers, the arithmetic, and the outcome of requests that meet are defined in
*Konin-MRC interface*, which this specification does not repeat. Cell counts and cell areas given here are
estimates and are marked as such. The first synthesis will replace them with measured figures.

Data flow
---------

Each remote delivers its elements on a valid/ready stream at the north edge, directly above its partition. The
partition writes them into its alignment buffers, which absorb the skew between remotes, and sends the top one
credit for each RE that all of its joined remotes hold. The top issues align_go when every partition with a joined
remote has credit, and all four partitions read that RE in the same cycle. In each partition the lane that serves
the RE's carrier multiplies the four elements by the conjugates of their weights and adds the products into a
partial sum. The top adds the four partial sums, divides by the summed weight power through a reciprocal table,
applies the output scale, and passes the combined element to the framer through a 16-entry output FIFO.

On a reference symbol the partition that holds the carrier's reference remote sends that remote's element on
refo_*, and the top returns it on refi_* to all four partitions. There each remote's element is multiplied by the
conjugate of the reference element and accumulated per resource block (RB) into the weight that applies from the
next symbol. Configuration packets from the framer are decoded by mrc_cfg, which holds the registers, loads the
partitions' copies over pcfg_* and queues read responses into the output stream.

Levels and names
----------------

=================================== ==================================================================
item                                name or value
=================================== ==================================================================
partition, hardened                 mrc_part, instances u_part0 to u_part3 from west to east
top level                           mrc_top
clock                               clk, one domain
reset                               rst_n, active low, synchronized in the top
modes                               func and shift
scan                                eight chains, scan_in[7:0] to scan_out[7:0]
sizing parameter                    LANES, combining lanes per partition, 2 planned, 1 accepted
sign-off configurations             signoff/mrc_part.toml and signoff/mrc_top.toml
=================================== ==================================================================

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - mrc_align
     - Contains two alignment macros. Each holds the I and Q of two remotes in 128 words per remote, behind a
       two-entry register stage per remote, so a remote holds up to 130 elements. Port A writes and alternates
       between its two remotes on even and odd cycles. Port B reads for the lanes, one remote per cycle after
       align_go, the first macro's two remotes and then the second's. The tag of each RE is kept in a 130-entry
       register FIFO, written by the first joined local remote that delivers the RE, and later elements of that
       RE are checked against it. The unit counts the elements written per remote (reads do not enter the count)
       and the credits it has sent, and sends one credit per cycle while the credits sent are fewer than the
       least count over its joined remotes. It drives the join handshake and shows the tag of the next RE on
       align_head. A remote that is not joined reads as zero. The reference remote's element is held in the refo
       register to the slot after remote 3, whichever remote it comes from.
   * - mrc_lane (LANES copies)
     - Lane l serves the carriers c with c mod LANES = l. With two lanes, consecutive REs alternate lanes and a
       lane carries at most two carriers. A lane takes one element per cycle, and the four remotes of one RE take
       four cycles. It multiplies each element by the conjugate of its weight and sums the products into the
       RE's partial sum. On a reference symbol it also keeps the RE's elements in a delay line until the broadcast
       reference element arrives, multiplies them by its conjugate, accumulates per remote, carrier and RB, and at
       the end of each RB rounds and saturates the sums to 12-bit weights for the weight store.
   * - mrc_wstore
     - Contains four weight macros, one per remote. Word {carrier bit 0, RB} holds the weights of carriers c and
       c+2, and a write replaces one carrier's half through the bit mask. The weights of RB b+1 are read during
       RB b together with their power, which is summed over the local remotes and sent on pwr_*. A valid bit per
       remote and carrier holds weight and power at zero. It is cleared by reset, by the remote's enable and by a
       drop, and set at the first start of symbol after a reference symbol in which the remote's weight of RB 0
       of that carrier was written.
   * - mrc_part_cfg
     - Holds the working copy of the carrier enables, RB_COUNT, reference selection and WEIGHT_SHIFT. The copy
       is loaded from pcfg_* by align_commit, with the RE from which the new setting applies. The remote enables
       act at once.
   * - mrc_clock_gate (one per lane)
     - Gates the lane's clock. The gate is open while a carrier of the lane is enabled or any stage or weight
       write of the lane is pending, and scan_en is its test enable.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - mrc_align_ctrl
     - Keeps one credit counter per partition. align_go is registered when every partition with a joined remote
       has credit, the output FIFO has an entry that is neither taken nor reserved, and the RE's lane is free. The
       lane is taken from align_head. align_go, align_join, align_arm and align_commit leave one register each
       and drive all four partitions. The unit arms a join when the first RE of symbol 7 is read, or at once
       when no remote is joined. At the next start of symbol 0 it waits for align_ready from each partition
       with align_pend high and then issues that RE with align_join. It issues align_commit with the first
       start-of-symbol RE that is read at least 8 cycles after a setting marked "symbol" was written.
   * - mrc_ref_bcast
     - Takes the reference element from the partition whose refo_valid is high, registers it once near the
       centre and drives refi_*, which reaches the refi registers of all four partitions in the same cycle.
   * - mrc_combine
     - Adds the four partial sums of each lane in one cycle, in a tree that follows the floorplan. P0 and P1 are
       added under P1, P2 and P3 under P2, and the final add is at the centre. The unit sums the power partials
       of each RB, reads the lane's reciprocal table, multiplies the sum by the gain, and rounds, shifts and
       saturates the product to 16 bits. psum_commit switches the unit's copy of the carrier enables and
       OUT_SCALE with its RE.
   * - mrc_out_merge
     - Holds the 16-entry output FIFO ahead of out_*. Each align_go and each waiting read response reserves one
       entry in the count that gates align_go. A waiting response takes the next free entry before a new RE can,
       and an RE that is not sent frees its entry.
   * - mrc_cfg
     - Decodes configuration packets, holds the register file, drives pcfg_*, collects the status pulses and
       queues one read response. A RECIP write goes to both reciprocal tables.
   * - mrc_reset_sync
     - Synchronizes the release of rst_n in two registers, bypassed by test_mode.

SRAMs, clock gates and synchronizers are used only through these wrappers:

================== ================================ ============ =============================================
wrapper            kit cell                         used in      tied off
================== ================================ ============ =============================================
mrc_sram_2p256x32  RM_IHPSG13_2P_256x32_c2_bm_bist  mrc_align    A_DLY and B_DLY to 1, BIST inputs to 0
mrc_sram_1p256x48  RM_IHPSG13_1P_256x48_c2_bm_bist  mrc_wstore   A_DLY to 1, BIST inputs to 0
mrc_sram_1p256x16  RM_IHPSG13_1P_256x16_c2_bm_bist  mrc_top      A_DLY to 1, BIST inputs to 0
mrc_clock_gate     sg13g2_slgcp_1                   mrc_part
mrc_reset_sync     two registers                    mrc_top
================== ================================ ============ =============================================

Pipeline and latency
--------------------

Latency is counted in rising edges. Edge 1 is the edge at which the latest remote's element of an RE is accepted,
and the count ends with the edge that loads the combined element into the out_data register. The steps below are
the same as in *Konin-MRC interface*, section Partition timing, which counts from align_go.

=========== ==============================================================================================
edge        step
=========== ==============================================================================================
1           partition input register, and the align_adv register from the same handshake
2           alignment macro write, and the top's credit check into the align_go register
3 to 6      alignment reads of remotes 0 to 3 sampled, with align_go driving the read enable
4 to 7      read data registers of remotes 0 to 3
8           product register of remote 3, and the refo register
9           psum register, and the top's reference register
10          four-way sum register at the centre, and the refi register in each partition
11 and 12   multiplication by the gain, two stages
13          rounding, shift and saturation into the out_data register
=========== ==============================================================================================

Two waits can add to the 13 edges when out_ready is high. An RE waits up to 3 cycles for its lane when the
previous RE of that lane had another latest remote, and up to 1 cycle for the other lane at the merge. The bound
of 17 edges therefore has no margin. The pacing of rem_ready keeps the latest remote's elements of one lane four
cycles apart, and the lane wait then occurs only where the latest remote changes. The testbench measures the
largest latency over all of its runs. Channel estimation is not on this path, since its weights apply from the
next symbol.

Throughput
----------

A carrier brings 1200 subcarriers in 14 symbols per ms, which is 16.8 million REs per second.

============================================ ================== ========================================
stream                                       elements per cycle limit per cycle
============================================ ================== ========================================
one carrier of one remote                    0.109375           none
one remote, four carriers                    0.4375             0.5, from the two-cycle rule
one lane, two carriers of four remotes       0.875              1
align_go, REs read per cycle                 0.4375             0.5
combined output                              0.4375             1
============================================ ================== ========================================

A lane is therefore loaded to 87.5%. The sign-off goal is 109.375 combined REs per carrier per 1000 cycles for
the lowest carrier, and the two-cycle rule allows up to 125.

Memories
--------

Sizes are taken from the kit's LEF abstracts.

================== ================================ ============= ===== ======= ================== =========
use                kit macro                        per partition top   total   size (um)          area (mm2)
================== ================================ ============= ===== ======= ================== =========
alignment buffers  RM_IHPSG13_2P_256x32_c2_bm_bist  2                   8       702.83 x 136.97    0.0963
weight store       RM_IHPSG13_1P_256x48_c2_bm_bist  4                   16      596.48 x 118.78    0.0708
reciprocal tables  RM_IHPSG13_1P_256x16_c2_bm_bist                  2   2       236.80 x 118.78    0.0281
================== ================================ ============= ===== ======= ================== =========

The 26 macros cover 1.960 mm2, against the 1.8 mm2 estimated in *Konin-MRC requirements*, section Size. A
partition holds 0.476 mm2 of macros. The signal pins of each macro lie along one long edge, on Metal2 and Metal3,
and its supply pins (VDD!, VDDARRAY! and VSS!) are Metal4 stripes across the macro. The macros obstruct Metal1 to
Metal4.

Read data appears about 5.3 ns after the clock at the slow corner in the kit's Liberty, which is 80% of the
period. Each DOUT therefore goes straight into a register placed at the macro's pin edge, with no logic in
between, and the macro clocks are balanced with those registers. In the alignment buffers port A serves writes and
port B reads. One align_go reads each macro twice, which is why successive align_go are at least two cycles apart.
Memory contents are not cleared by reset. The design does not track whether the reciprocal tables were loaded, so
configuration must load RECIP before it enables a carrier.

Clock
-----

There is one clock domain. clk enters on the west edge and a trunk runs along the band to the four partitions'
clock pins and to the top's registers. Each partition contains its clock tree, and its insertion delay is read
from its timing views. The top's tree is balanced against those delays, so that top registers and partition
registers at the same boundary see the clock together. The only gated clocks are those of the lanes, each behind
its mrc_clock_gate. Paths between the partitions and the top are timed flat with extracted parasitics of both
levels as well as against the budgets.

Reset
-----

rst_n is asserted asynchronously and released through mrc_reset_sync near the west edge. The synchronized reset is
distributed along the band to the top's registers and to the rst_n pins of the four partitions, which use it
directly. Its release is timed as recovery and removal at both corners, and all registers of both levels leave
reset on the same edge. A reset resets the whole design, because there is one clock domain. Control registers
have asynchronous reset, and datapath registers may have none.

No port accepts a transfer while the logic behind it is in reset. rem_ready comes from the partition's registers,
and cfg_ready and out_valid come from mrc_cfg and mrc_out_merge, and all three are held low by the same reset. The
cycle at which the ports become ready, and the state after release, are given in *Konin-MRC interface*, section
Reset. The testbench applies reset in mid-traffic and makes a transfer in the first cycle after release.

Scan
----

The design is full scan. Mux-D scan flip-flops replace the flip-flops after the floorplan, and the chains are
stitched in placement order. Chain k runs from scan_in[k] on the west edge through P0, P1, the top, P2 and P3 and
returns along the band to scan_out[k] on the west edge. Each segment ends in a lockup latch, so that the hand-over
between two clock trees is safe against hold whatever their skew. The segments of one level are balanced to within
one register. In the RTL the partition's scan_out is tied low and its scan_in is unread until the chains are
inserted.

scan_en enables shift in all scan registers and is the test enable of the lane clock gates, and gated lanes shift
as well. test_mode bypasses the reset synchronizer, so that rst_n controls reset directly during test. The SRAMs are
not in the chains, and their BIST inputs are tied off.

Modes
-----

====== ================== ======= ========= ===========================================================
mode   clk period         scan_en test_mode use
====== ================== ======= ========= ===========================================================
func   6.5104 ns          0       0         operation at 153.6 MHz
shift  20.0 ns            1       1         scan shift at 50 MHz
====== ================== ======= ========= ===========================================================

scan_en and test_mode are held by case analysis in each mode. Setup is checked at the slow corner (1.08 V, 125 C),
and hold at the slow corner and at the fast corner (1.32 V, -40 C), with 5% on-chip variation. Clock uncertainty
is 200 ps for setup and 50 ps for hold in both modes. Capture runs with scan_en low at the shift clock. Its paths
are those of func at a longer period, and the reset bypass is timed in shift.

Timing budgets
--------------

The top's ports carry the following external delays. Each input is driven by sg13g2_buf_4, and each output
drives 20 fF.

=================== ================================================== ====== ========================
interface           ports                                              edge   input and output delay
=================== ================================================== ====== ========================
remote streams      rem_data, rem_valid, rem_ready                     north  2.6 ns in func
combined output     out_data, out_valid, out_ready                     south  2.9 ns in func
configuration       cfg_data, cfg_valid, cfg_ready                     south  3.3 ns in func
clock, reset, scan  clk, rst_n, scan_en, test_mode, scan_in, scan_out  west   2.6 ns in func
all interfaces      all ports                                                 5.0 ns in shift
=================== ================================================== ====== ========================

The budgets of the ready signals follow their streams. The configuration input is late because the framer relays
it from across the die.

Partition ports are budgeted once for all four placements, since the instances are identical and unrotated. The
maximum delays of a pin come from the farther of P0 and P3 at that pin's offset along the edge. The farthest pin,
at the west end of P0's cluster, is about 2.15 mm from the centre of the strip. The minimum delays come from the
nearer of P1 and P2 with no wire, so hold is repaired inside the partition for its shortest placement. A partition
output register has about a third of the period to reach its pin, and the top keeps the rest for the run to the
centre. Inputs land in registers, with two exceptions that each save a cycle. align_go drives the read enables of
the alignment macros directly, and align_adv is registered from the rem_valid and rem_ready of the same cycle.
Flat timing reports, for each partition port, the flat slack beside the budgeted slack.

Floorplan
---------

The partitions stand in a row along the north edge, P0 at the west end, with plain channels between them. A
top-level band runs along the whole south edge. It carries the buses between the partitions and the centre on
Metal3 and Metal5, with their repeaters, the clock trunk, reset and scan. The partitions obstruct Metal1 to Metal5
and the top routes no signal over them. All east-west connections of the top therefore run in the band.

Partition core
~~~~~~~~~~~~~~

The partition core is sized from its cells and macros at the specification's utilization of 62%.

======================================== ===================================== =============
item                                     basis                                 area (mm2)
======================================== ===================================== =============
standard cells, with scan (estimate)     26,000 cells at 17 um2                0.442
macros                                   2 x 0.0963 + 4 x 0.0708               0.476
core needed at 62%                       (0.442 + 0.476) / 0.62                1.481
core chosen                              2800 sites by 292 rows,               1.483
                                         1344.00 x 1103.76 um
======================================== ===================================== =============

The chosen core is at 61.9% utilization. Its width balances two needs. The strip must be at least 4:1, which
requires partitions of at least 1.29 mm, and a narrower partition gives a smaller strip. At 1344 um the strip is
8% beyond 4:1, and the centre of the partition keeps about 430 um of width between the macro columns. The outline
equals the core, because the partition has no power ring and its pins lie on the outline. A margin of one row and
four sites around the core would add 0.061 mm2 to the strip and leave 0.1% of the area limit. The outline is fixed
at RTL freeze from the measured cell area.

The six macros are rotated and stand as columns, three at the west side and three at the east side, each with
its pin edge facing the centre of the partition. The alignment macros form the outer columns and stand against the
north edge, where the remote streams enter, macro 0 (remotes 0 and 1) at the west and macro 1 (remotes 2 and 3) at
the east. Of the two weight-store columns on each side, one stands against the south edge and the other against
the north edge, so that each pin edge faces open rows for most of its length. A channel of 40 um between adjacent
columns holds the input and read data registers of the column whose pins face it. Signals from the outer columns
reach the centre on Metal5 over the inner ones. The lanes and the estimation logic sit between the inner columns,
and the south pins are clustered at the middle of the south edge at a pitch of 0.48 um.

Strip
~~~~~

The band is set by its widest cut, just west or east of the centre logic. There the buses of two partitions pass
in the two horizontal layers, with P0's partial sums already added to P1's under P1.

============================================================ =======
wires at the widest cut                                      count
============================================================ =======
partial sums of P0 plus P1, I and Q, two lanes               128
tag, valid, first and commit of both lanes                   22
power partials of P0 and P1                                  120
refo_* of P0 and P1                                          70
refi_*                                                       35
align_adv, active, pend, ready and head of P0 and P1         24
align_go, align_join, align_arm, align_commit                4
pcfg_* inputs of P0 and P1                                   64
pcfg_* outputs of P0 and P1                                  24
scan, from P1 to the top and from P3 back to the west edge   16
clock, reset, scan_en and test_mode                          4
total                                                        511
============================================================ =======

At the technology LEF's pitch of 0.42 um on Metal3 and Metal5, 511 wires fill 107 um of band height if all tracks
are used. The cells in the band and the repeaters need about 30% of those tracks, which gives 153 um. The band is
42 rows, 158.76 um, and the buses then take 68% of the horizontal tracks. The top's flow must set the horizontal
tracks of Metal3 and Metal5 to 0.42 um. The kit's default track grid places them at 0.48 um, at which the band
would need 47 rows and the strip would exceed 7 mm2. The top's logic of 20,000 cells (estimate) and its two
reciprocal macros cover 0.396 mm2 of the band's 0.868 mm2, which is 46% utilization.

================================ ======================================== ====================
item                             basis                                    value
================================ ======================================== ====================
channel between partitions       63 sites, within the specification's 40  30.24 um
strip width                      4 x 1344.00 + 3 x 30.24 um               5466.72 um
north gap                        room for the wires to the north pins     5.04 um
strip height                     1103.76 + 158.76 + 5.04 um               1267.56 um
strip area                       5466.72 x 1267.56 um                     6.929 mm2
area margin                      7 mm2 less the strip area                0.071 mm2, 1.0%
aspect ratio                     5466.72 / 1267.56                        4.31:1
================================ ======================================== ====================

The strip has no core margin. The gap between the partitions and the north edge holds the top's wires from its
rem_* pins down to the partition pins. P0 and P3 abut the west and east edges, and the channels hold no cells.

The margin rests on the cell estimate. One row of partition height adds 0.021 mm2 to the strip, and the
partition's cell area can grow by about 10,800 um2 (2.4%, about 630 cells) before the strip reaches 7 mm2. If the
first synthesis needs more, the channels can narrow (each 10 um off the three channels saves 0.038 mm2) or LANES
can go to 1.

The centre logic (the final adds, normalization, mrc_out_merge, mrc_cfg, mrc_align_ctrl and the reference
register) sits under the inner halves of P1 and P2, and the adds of P0 and P1, and of P2 and P3, sit under P1 and
P2. The two reciprocal macros stand mirrored (MX) with their pins facing north, against the south edge at the
centre, one on each side of the south pins. The buses end at the centre logic on either side of them, and no bus
passes over a macro. mrc_reset_sync stands at the west end. The south pins sit at the centre, and the north pins
directly above their partitions. Pin orders are given in *Konin-MRC integration notes*, section Pin orders.

Power grid
----------

Both levels share one supply pair, VDD and VSS. Each macro's VDD! and VDDARRAY! are joined to VDD, and VSS! to VSS.
Neither level has a power ring.

.. list-table::
   :header-rows: 1
   :widths: 12 56 16 16

   * - level
     - grid
     - supply pins
     - static drop
   * - mrc_part
     - Metal1 rails on the rows. TopMetal1 straps north-south over the whole height, joined to the rails by via
       stacks, and Metal5 straps east-west across them. A grid per macro instance, with TopMetal1 straps over
       its supply pins and via stacks through Metal5 to Metal4.
     - TopMetal1 straps
     - 2% of VDD per rail, 24 mV
   * - mrc_top
     - Metal1 rails and TopMetal1 straps in the band. Metal5 straps across the reciprocal macros' supply pins.
       TopMetal2 straps east-west over the whole strip, joined to the top's TopMetal1 straps and to the
       partitions' TopMetal1 pins.
     - TopMetal2 straps
     - 1% of VDD per rail, 12 mV

The drops of the two levels add, and together they stay within the specification's 3%. The figures in mV refer to
the nominal 1.2 V.

Rotation turns a macro's Metal4 supply stripes east-west, parallel to Metal5, and a partition macro is then reached
from TopMetal1. The straps of each instance are placed at offsets from its pin edge, because VDD! covers the part of
the macro next to its pins and VDDARRAY! the rest. VSS! covers the whole depth of the macro.

================================ ============= ======================== ======================== ============
macro                            stripe pitch  VDD! from the pin edge   VDDARRAY!                depth
================================ ============= ======================== ======================== ============
RM_IHPSG13_2P_256x32_c2_bm_bist  17.68 um      0 to 47.05 um            53.41 to 136.97 um       136.97 um
RM_IHPSG13_1P_256x48_c2_bm_bist  11.24 um      0 to 38.83 um            45.47 to 118.78 um       118.78 um
RM_IHPSG13_1P_256x16_c2_bm_bist  11.24 um      0 to 38.83 um            45.47 to 118.78 um       118.78 um
================================ ============= ======================== ======================== ============

Strap widths keep each segment within the technology LEF's average current density (DCCURRENTDENSITY). They are
set from the power of the workload run, which has not been measured yet.

================ ============================
layer            average current density limit
================ ============================
Metal1           1 mA/um
Metal5           2 mA/um
TopMetal1        15 mA/um
TopMetal2        16 mA/um
================ ============================

Sizes
-----

============================ ================== ====================================================
level                        cells (estimate)   note
============================ ================== ====================================================
mrc_part                     26,000             four instances
mrc_top, own logic           20,000
whole block                  124,000            with 26 macros
============================ ================== ====================================================

Cells are counted at the first synthesis, and LANES is then set to the value that comes nearest the partition
estimate. One lane carries carriers 0 and 1 only and removes about a third of a partition's cells.

Verification
------------

The reference model and *Konin-MRC interface* come before the RTL. The top-level testbench checks all outputs
against the model, and its runs are the following.

============= ========================================================================================
run           content
============= ========================================================================================
workload      16 remotes, four carriers at the LTE rate with reference symbols and a different reference
              remote per carrier, which prints FIGURE max_latency_cycles and gives the activity for power
capacity      all remotes offer an element in every cycle, which prints FIGURE carrier_re_per_kcycle for
              the lowest carrier
carriers      one, two, three and four carriers with bursts, and the carriers of one lane disabled and
              enabled again during traffic
skew          a skew of 128 elements at the LTE rate with rem_ready falling only for the two-cycle rule and
              the lane pacing, then 129 and more
credit        the latest remote writing on the same edges as the reads until the buffers are full, with an
              assertion that credits equal complete REs
backpressure  out_ready held low in bursts during full traffic with read responses, and no RE lost
remotes       remotes enabled and disabled in traffic, including the leading remote, a stalled remote, a
              remote that is alone in its partition, and a misplaced start of symbol
disabled      remotes disabled from reset, a disabled reference remote, and the first reference symbol of a
              newly enabled remote
config        configuration writes and reads during traffic, including changes of the reference remote
reset         reset in mid-traffic with skew, and a transfer in the first cycle after release
============= ========================================================================================

The project's own scripts cover a scan shift simulation through all eight chains, a four-state simulation in which
no control output is unknown after reset, flat timing across both levels, and latency and reference arrival in a
simulation of the routed netlist.

Risks
-----

* The read data of the alignment and weight macros takes 80% of the period at the slow corner.
* The strip's area rests on the estimated cell area of the partition and leaves 1.0% of margin.
* The band's height is set by routing. The cells of the centre logic compete with the buses for Metal3 under the
  widest cut, which the first global route of the top must confirm.
* The latency bound has no margin in its worst case.
