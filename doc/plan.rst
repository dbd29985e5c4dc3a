Konin-MRC design specification
==============================

Konin-MRC is the uplink maximal-ratio combiner of one sector in a distributed-antenna head-end chip, built in IHP
SG13G2 and clocked at 153.6 MHz. It takes post-FFT resource elements (REs) from 16 remotes, estimates the channel
of each remote on reference symbols against a configured reference remote, and sums the 16 branches, each
weighted by the conjugate of its estimate, into one normalized stream for the uplink framer. The block is a strip
between the FFT block to the north and the framer to the south. Four instances of one hardened partition
(mrc_part) stand in a row along the north edge and serve four remotes each. The top level (mrc_top) below them
broadcasts the reference element, sums the four partial sums, normalizes the result and decodes configuration.
Each partition is built with one combining lane, so the sector carries carriers 0 and 1 of every remote.

What is seen at the ports and registers, the arithmetic, and the outcome of requests that meet are defined in
*Konin-MRC interface*, which this specification does not repeat. Cell counts are measured in synthesis at the slow
corner. Layout figures that are still estimates are marked as such.

Data flow
---------

Each remote delivers its elements on a valid/ready stream at the north edge, directly above its partition. The
partition writes them into its alignment buffers, which absorb the skew between remotes, and sends the top one
credit for each RE that all of its joined remotes hold. The top issues align_go when every partition with a joined
remote has credit, and all four partitions read that RE in the same cycle. In each partition the lane multiplies
the four elements by the conjugates of their weights and adds the products into a partial sum. The top adds the
four partial sums, divides by the summed weight power through a reciprocal table, applies the output scale, and
passes the combined element to the framer through a 16-entry output FIFO.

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
sizing parameter                    LANES, combining lanes per partition, 1 as built, 2 available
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
     - Contains two alignment macros. Each holds the I and Q of two remotes in 128 words per remote. Remotes 0 and 1
       write through a register stage of two entries and remotes 2 and 3 through one of three. A read frees its
       place when it is issued, and the reads of remotes 2 and 3 are sampled last, so their third entry holds an
       element meanwhile. Every remote holds up to 130 elements. Port A writes and alternates between its two
       remotes on even and odd cycles. Port B reads for the lane, one remote per cycle after align_go, the first
       macro's two remotes and then the second's. Instead of a tag per RE, the unit keeps four start-of-symbol
       records, each the position and the symbol, ref and carrier fields of an element with sos, written by the
       first joined local remote that delivers it. Later elements are checked against these records. The first RE of
       a symbol takes its carrier from its record, and every later RE takes the next carrier in the cyclic order of
       the enabled carriers. The unit counts the elements written per remote (reads do not enter the count) and the
       credits it has sent, and sends one credit per cycle while the credits sent are fewer than the least count
       over its joined remotes. It drives the join handshake and shows the tag of the next RE on align_head. A
       remote that has passed a start of symbol 0 and keeps no element, or was enabled while a join was armed, sits
       out that join and is not waited for; a remote still read for the REs it holds ahead after a drop keeps the
       join's start of symbol 0 where its misplaced element came before it. The unit keeps the armed join's start
       of symbol 0 until it is read and raises align_passed once a local remote has delivered the RE 129 REs
       after it. When align_past comes back from the top, every local remote that keeps no element is marked as
       having passed that start of symbol 0. A remote that is not
       joined reads as zero. The reference remote's element is held in the refo register to the slot after
       remote 3, whichever remote it comes from.
   * - mrc_lane (LANES copies)
     - The one lane serves carriers 0 and 1. With two lanes, lane l would serve the carriers c with c mod 2 = l. The
       lane takes one element per cycle, and the four remotes of one RE take four cycles. Each element's weight is
       registered a cycle ahead of it. The four real products of element and conjugate weight are registered apart
       and summed in the accumulate stage, which holds the RE's partial sum in the psum register. The current
       weights of each carrier are taken from the prefetched ones at the first RE of an RB. On a reference symbol
       the lane also keeps the RE's elements in a delay line until the broadcast reference element arrives. The
       product with its conjugate is formed from three multiplies, and the results are accumulated in a ring of four
       entries per carrier, one per remote. At the end of each RB the sums are rounded and saturated to 12-bit
       weights into a buffer of four weights per carrier, from which the weight store is written. Whether the RB's
       reference was missing is latched with its last RE, since the next RB of the carrier can start before the RB's
       write or skip is decided.
   * - mrc_wstore
     - Contains four weight macros, one per remote. Word {carrier bit 0, RB} holds the weights of carrier c in its
       lower half, and with two lanes those of carrier c+2 in its upper half, which a write selects through the bit
       mask. The macro commands are registered, and prefetches go ahead of writes and are at least six cycles apart.
       The weights of RB b+1 are read during RB b together with their power, which is summed over the local remotes
       and sent on pwr_* 14 to 16 edges after the align_go of RB b's first RE. A valid bit per remote and carrier
       holds weight and power at zero, as *Konin-MRC interface*, section Channel estimation, defines. A write of RB
       0 sets a pending bit, which becomes the valid bit when RB 0 is next read. A drop or a new enable of a remote
       clears its prefetched weights, since an empty partition makes no prefetch before the first RB of its next
       join. Release 1.0 cleared them on a new enable alone, and release 1.1 adds the drop as an ECO on the finished
       partition (runs record "Release 1.1 weight-store ECO"). From release 1.2 on, a drop takes the dropped
       remotes' weight power back from the power already sent: once the lanes have been idle for 16 cycles and no
       read is pending, the power pipeline runs once more per carrier slot on the dropped remotes' prefetched
       weights alone, and five packets on pwr_* (2^26 - d, three times 2^26 - 1, and 3) add to 2^28 - d in the top's
       28-bit accumulator. The packets carry pwr_wvalid high when a joined remote that is not taken back has a valid
       weight for the carrier. The dropped remotes' bits of pcfg_misaligned stay high until then, and their
       prefetched weights are cleared after it (runs record "Release 1.2 power ECO"). From release 1.3 on, a disable
       of a joined remote joins the same correction and holds the remote's bit of pcfg_misaligned in the same way; a
       remote enabled again before the correction keeps its prefetched weights until the correction has read them
       (runs record "Release 1.3 disable ECO"). The 16 idle cycles count from the last align_go as well as from the
       lanes' work, so no pass starts beside a read. An RE that opens an RB of a carrier slot and that the partition
       does not take, because its last remote has left, clears the slot's prefetched weights, so the take-back
       subtracts nothing from an RB whose power never held them.
   * - mrc_part_cfg
     - Holds the working copy of the carrier enables, RB_COUNT, reference selection and WEIGHT_SHIFT. The copy is
       loaded from pcfg_* by align_commit, with the RE from which the new setting applies. The remote enables act at
       once. The enables of carriers 2 and 3 are held at zero with one lane. With two lanes the carrier enables
       reach the alignment unit from pcfg_* in the cycle of the committing align_go, since the RE after it can be
       read two cycles later.
   * - mrc_clock_gate (eight per lane, ten more in the partition)
     - One gate drives the lane's clock. It is open while a carrier of the lane is enabled or any stage or
       weight write of the lane is pending. Within the lane, the current weights, the estimate ring and the
       rounded-weight buffer of each carrier have gates of their own, open only in the cycles that load them,
       and the channel estimation registers have one more. The alignment and weight-store groups of section
       Power and clock gating have the rest. scan_en is the test enable of every gate.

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
       with align_pend high and then issues that RE with align_join. It ORs the partitions' align_passed into
       align_past, which it drives to all four from one register until the join is read. The tag of each RE
       read goes along the read line to mrc_combine. From release 1.2 on it issues nothing
       while any partition's pcfg_misaligned bit is high, the hold after a drop, and from release 1.3 on after
       a disable of a joined remote.
   * - mrc_ref_bcast
     - Takes the reference element from the partition whose refo_valid is high, registers it once and
       drives refi_*, which reaches the refi registers of all four partitions in the same cycle.
   * - mrc_combine
     - Contains one normalization pipeline, shared by the lanes. It adds the four partial sums of each RE in one
       cycle, in a tree that adds P0 to P1 and P2 to P3 ahead of the final add. A partial sum enters only with its
       psum_valid. The combined element takes its tag from the lowest partition with a valid partial sum, and from
       the read line when there is none, after a write that empties the sector. Such an RE opens an RB where it
       has sos or follows the twelfth RE of its carrier's RB, which the unit counts per carrier. The unit sums the power partials of each RB per carrier, each carrier's packets of all partitions
       gated by their carrier and summed ahead of a register, and reads the carrier's reciprocal table, one table
       per carrier with one lane. A carrier is looked up once its power has stood still for a cycle, and no table is
       looked up in two successive cycles. The entry is multiplied by OUT_SCALE into the gain two cycles ahead of
       the RB's first partial sum. The sum is multiplied by the gain in two byte-wide products, rounded, and then
       shifted and saturated to 16 bits into out_data. A flag per partition and carrier takes the pwr_wvalid of each
       packet, is cleared when the carrier opens its RB and while the partition has no joined remote, and the RB is
       sent when any partition's flag is set as it opens.
   * - mrc_out_merge
     - Holds the 16-entry output FIFO ahead of out_*. Each align_go and each waiting read response reserves one
       entry in the count that gates align_go. A waiting response takes the next free entry before a new RE can,
       and an RE that is not sent frees its entry. Each of the 15 entries behind out_data is clocked through a
       gate of its own, open only for a write to it.
   * - mrc_cfg
     - Decodes configuration packets, holds the register file, drives pcfg_*, collects the status pulses and
       queues one read response. A RECIP write goes to both reciprocal tables, and a RECIP read comes from the
       first.
   * - mrc_reset_sync
     - Synchronizes the release of rst_n in two registers, bypassed by test_mode.

A setting marked "symbol" is held in mrc_cfg until it is committed. mrc_align_ctrl issues align_commit with the
first start-of-symbol RE that is read at least 8 cycles after the write, and the partitions load their working
copies with that RE. mrc_combine switches its carrier enables when that RE's partial sum carries psum_commit, and
OUT_SCALE enters the gain of each RB as the RB opens. While no remote is joined, align_commit is issued without
align_go and applies at once, after every RE read earlier has passed the top's switch of gain and enables.

SRAMs, clock gates and synchronizers are used only through these wrappers:

================== ================================ ============ =============================================
wrapper            kit cell                         used in      tied off
================== ================================ ============ =============================================
mrc_sram_2p256x32  RM_IHPSG13_2P_256x32_c2_bm_bist  mrc_align    A_DLY and B_DLY to 1, BIST inputs to 0
mrc_sram_1p256x48  RM_IHPSG13_1P_256x48_c2_bm_bist  mrc_wstore   A_DLY to 1, BIST inputs to 0
mrc_sram_1p256x16  RM_IHPSG13_1P_256x16_c2_bm_bist  mrc_top      A_DLY to 1, BIST inputs to 0
mrc_clock_gate     sg13g2_slgcp_1                   both levels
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
5 to 8      product registers of remotes 0 to 3, and at edge 8 the refo register
9           psum register, the accumulate stage, and the top's reference register
10          four-way sum register at the centre, and the refi register in each partition
11          multiplication by the gain, in two byte-wide products
12          rounding
13          shift and saturation into the out_data register
=========== ==============================================================================================

With out_ready high, an RE can wait for the lane when the previous RE had another latest remote, because two
align_go of one lane are at least four cycles apart. The pacing of rem_ready keeps the elements of one lane four
cycles apart in each remote, so the wait occurs only where the latest remote changes. In the sign-off bench group
every testbench run measures a largest latency of 13 edges, except the reset run, which measures 14 because remote 9
joins alone in its partition after the mid-traffic reset. The bound is 17. Channel estimation is not on this path,
since its weights apply from the next symbol.

Throughput
----------

A carrier brings 1200 subcarriers in 14 symbols per ms, which is 16.8 million REs per second.

============================================ ================== ========================================
stream                                       elements per cycle limit per cycle
============================================ ================== ========================================
one carrier of one remote                    0.109375           none
one remote, two carriers                     0.21875            0.25, from the lane pacing
the lane, two carriers of four remotes       0.875              1
align_go, REs read per cycle                 0.21875            0.25
combined output                              0.21875            1
============================================ ================== ========================================

The lane is therefore loaded to 87.5%. The sign-off goal is 109.375 combined REs per carrier per 1000 cycles for
the lowest carrier. The four-cycle spacing of align_go allows up to 125, and the capacity run measures 125 in the
sign-off bench group.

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
registers at the same boundary see the clock together. Register groups with a common load enable are clocked
through mrc_clock_gate, as the next section lists. Paths between the partitions and the top are timed flat with
extracted parasitics of both levels as well as against the budgets.

Power and clock gating
----------------------

The power target of release 2.0 is at least 10% below release 1.3 on the workload run, at sign-off's power
corner (typical, 1.2 V, 25 C) and with the routed layouts' parasitics. Release 1.3 measured 36.7 mW for one
partition and 172.8 mW for the strip, so the targets are 33.0 mW for the partition and 155.5 mW for the strip. The
partition's figure is that of u_part0 in the workload run, and the strip's is the top's own power plus four times
the partition's. The top has no target of its own: four partitions at 33.0 mW leave it 23.5 mW, 2.5 mW below its
26.0 mW of release 1.3.

Release 1.3 spends half of the partition's power in registers, almost all of it in their clock pins, and 17% in
the clock tree. The macros take 10%, only on the cycles that access them, because their Liberty charges nothing for a
clock edge with the enables low, and every wrapper already holds the enables low on idle cycles. Leakage is under
0.1% at the typical corner. The register groups below load on few cycles of the workload but were clocked on every
edge, with a multiplexer holding their value. In release 2.0 each group is clocked through its own
mrc_clock_gate, whose enable is the group's load condition, widened where noted so that one gate serves the group.
Where the enable equals the load condition the multiplexer goes, and where it is wider the register keeps its own
load condition behind the gate.
A register behind a gate keeps the function of its load condition, so its value is the same at every edge at which
any logic reads it. scan_en is the test enable of every gate, so every gated register shifts in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 20 30 26 10 14

   * - group
     - registers
     - gate enable
     - 1.3 (mW)
     - saving (mW, est.)
   * - alignment write stages, one gate per remote
     - the two or three write stage entries of mrc_align_remote, which hold an element while the macro's port
       is taken (320 bits); the pair input registers ahead of them stay ungated
     - the remote's write cycle (turn, one cycle in two) with an element pushed into or popped from the
       stage
     - 2.14
     - 2.0
   * - reference chain
     - reference_3 to reference_5 of mrc_align (96 bits)
     - an RE in read stage 2, 3 or 4 that is on a reference symbol and whose carrier's reference remote is
       local, which is the flag that the read pipeline already carries for refo_valid
     - 0.70
     - 0.6
   * - start-of-symbol records
     - the four records of mrc_align_tags (60 bits)
     - define or insert
     - 0.36
     - 0.3
   * - channel estimation
     - the lane's delay line, its I+Q sum, the estimate products, the registered reference element and the rounding
       stage's remote and slot (396 bits)
     - an estimated element entering, any delay stage valid, or an estimate valid
     - 3.59
     - 3.0
   * - weight store commands
     - command address, data and attributes of mrc_wstore (107 bits)
     - a granted prefetch or write
     - 0.62
     - 0.6
   * - weight store read data
     - read-data registers and their attributes (102 bits)
     - a read issued to the macros in the previous cycle
     - 0.59
     - 0.55
   * - prefetched weights
     - next weights of mrc_wstore (192 bits)
     - read data valid, or a clear of any remote's weights
     - 1.09
     - 1.0
   * - power pipeline
     - squared-weight and term registers (74 bits)
     - power pipeline busy, or a square valid
     - 0.46
     - 0.4
   * - output FIFO, one gate per entry
     - the 15 entries of mrc_out_merge (600 bits)
     - a FIFO write to that entry
     - 3.98
     - 3.7

The 1.3 figures are those registers' power in sign-off's power run of release 1.3. Each saving is the group's power
times the share of workload cycles with the gate closed (12 of 14 symbols for channel estimation and the reference
chain, more than 90% for the others), less about 0.02 mW for each gate. The partition's eleven new gates save an
estimated 8.4 mW, 36.7 mW to about 28 mW, and the output FIFO's 15 gates save about 3.7 mW of the top's 26.0 mW. The
strip then comes to about 135 mW. As built, release 2.0 measures 23.25 mW for the partition and 113.5 mW for the
strip, because the clock tree below each closed gate and the logic behind the gated registers stand still as well
(runs record "Release 2.0 power recovery"). Registers that drive a port, the control registers with reset and the
groups that load on most cycles of the workload (the lane's products and partial sum, the pair input registers) stay
clocked on every edge.

The estimation multipliers take their operands from the gated delay line and reference registers, so their inputs
stand still outside reference symbols without an isolation gate of their own.

Each gate is placed beside its registers and drives them through the tree builder's subtree, which the builder
balances with the free branches of the same tree. The one exception is the lane's gate, the gate on the clock port's
own net with the most registers behind it: it is placed 120 um inside the core from the partition's clock pin before
the tree is built, so that the port's net drives it directly and the tree is no deeper than the lane's subtree needs. A gate's enable is computed in the cycle before the edge it
passes, from registers of the same unit.

Reset
-----

rst_n is asserted asynchronously and released through mrc_reset_sync, which is placed at the centre of the band. The
synchronized reset is distributed along the band to the top's registers and to the rst_n pins of the four
partitions, which use it directly. Its release is timed as recovery and removal at both corners, and all registers
of both levels leave reset on the same edge. A reset resets the whole design, because there is one clock domain.
Control registers have asynchronous reset, and datapath registers may have none.

The assertion of reset is not timed, so it reaches the macros' controls between clock edges. lookup_valid in
mrc_combine is therefore reset at the clock edge, because the reciprocal tables' select, write and address follow
it. Cleared between edges, it would enable a RECIP write waiting behind a lookup while the address still moved from
the looked-up entry. The synchronizer holds reset for the two edges after rst_n rises, and these clear it even
when the clock stopped while rst_n was low. The configuration's request and write registers keep their
asynchronous reset, since clearing them can only end a table access, never start a write. The weight store's
controls come straight from registers, which reset can only clear. The write port of an alignment buffer follows
asynchronously reset registers through logic, so a reset between edges can write any of its words. That is
harmless, because the buffers are empty after release and every word is written before it is read.

No port accepts a transfer while the logic behind it is in reset. rem_ready comes from the partition's registers,
and cfg_ready and out_valid come from mrc_cfg and mrc_out_merge, and all three are held low by the same reset. The
cycle at which the ports become ready, and the state after release, are given in *Konin-MRC interface*, section
Reset. The testbench applies reset in mid-traffic and makes a transfer in the first cycle after release.

Scan
----

The design is full scan. Mux-D scan flip-flops replace the flip-flops after the floorplan, and the chains are
stitched in placement order. Chain k runs from scan_in[k] on the west edge through P0, P1, P2 and P3 and then
through the top's segment, which returns along the band to scan_out[k] on the west edge. Each segment ends in a
lockup latch, so that the hand-over between two clock trees is safe against hold whatever their skew. The segments
of one level are balanced to within one register. In the RTL the partition's scan_out is tied low and its scan_in is
unread until the chains are inserted.

scan_en enables shift in all scan registers and is the test enable of every clock gate, and gated registers shift
as well. test_mode bypasses the reset synchronizer, so that rst_n controls reset directly during test. The SRAMs are
not in the chains, and their BIST inputs are tied off.

Modes
-----

====== ================== ======= ========= ===========================================================
mode   clk period         scan_en test_mode use
====== ================== ======= ========= ===========================================================
func   6.5104 ns          0       0         operation at 153.6 MHz
shift  20.0 ns            timed   timed     scan shift and capture at 50 MHz
====== ================== ======= ========= ===========================================================

In func, scan_en and test_mode are held at 0 by case analysis. In shift they are inputs like the others, timed with
the shift mode's port budget. Setup is checked at the slow corner (1.08 V, 125 C), and hold at the slow corner and at
the fast corner (1.32 V, -40 C), with 5% on-chip variation. Clock uncertainty is 200 ps for setup and 50 ps for hold
in both modes.

scan_en changes on the shift clock. Its fall before a capture edge and its rise after that edge must each reach every
scan flip-flop's scan enable and every clock gate's test enable within one shift period. The shift mode covers this
with setup and hold at 20 ns, at each level and in flat timing across both. Capture runs with scan_en low at the
shift clock, so its paths are those of func at the longer period, and the shift mode times them as well, with the
reset bypass. At-speed capture, a capture edge at the functional period, is not a mode of this block, and no timing
of scan_en or of capture at 6.5104 ns is given.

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
maximum delays of a pin come from the farther of P0 and P3 at that pin's offset along the edge. At the first
one-lane outline the farthest pin, at the west end of P0's cluster, is about 2.0 mm from the centre of the strip.
The minimum delays come from the nearer of P1 and P2 with no wire, so hold is repaired inside the partition for
its shortest placement. A port with only a register at the pin on one side leaves that side about 1.5 ns and
gives the other side the rest of the period, and a port with logic on both sides splits the period by the estimated
delays of both. The classes, each side's estimate and margin, and the exceptions are derived in *Konin-MRC partition
port budgets*. The exceptions to registered partition ports are listed in *Konin-MRC interface*, section Partition
ports, and each of them saves a cycle. The budgets are derived again for every partition outline. Flat timing
reports, for each partition port, the flat slack beside the budgeted slack.

Floorplan
---------

The partitions stand in a row along the north edge, P0 at the west end, with plain channels between them. A
top-level band runs along the whole south edge. It carries the buses between the partitions and the centre on
Metal3 and Metal5, with their repeaters, the clock trunk, reset and scan. The partitions obstruct Metal1 to Metal5
and the top routes no signal over them. All east-west connections of the top therefore run in the band.

Partition core
~~~~~~~~~~~~~~

The partition outline is derived from the synthesized netlist, and its utilization is measured on one basis.
The basis is the cells of the synthesized netlist at their Liberty areas at the slow corner, with every flip-flop
counted at the area of its mux-D scan twin, plus the six macros, over the core. The tie cells, port buffers and
repair buffers that the layout adds are outside it. The core needed is that area divided by the specification's
utilization of 62%. The height of 1100 um is kept, and the core width follows, rounded up to the 0.48 um site. The
outline was set from the first synthesis of the one-lane netlist.

======================================== ============================================ ===============
item                                     basis                                        area (um2)
======================================== ============================================ ===============
cells as synthesized                     21,349 cells of the 21,355-cell netlist      332,683
scan twins                               3,226 sg13g2_dfrbpq_1, each 14.515 um2       49,308
                                         larger, and 114 sg13g2_dfrbpq_2, each
                                         21.773 um2 larger
macros                                   2 x 96,267 + 4 x 70,850                      475,933
core needed at 62%                       (332,683 + 49,308 + 475,933) / 0.62          1,383,748
core chosen                              2639 sites by 289 rows,                      1,383,790
                                         1266.72 x 1092.42 um
======================================== ============================================ ===============

The chosen core is at 62.0% on this basis. scripts/check_partition.tcl measures the basis from the synthesized
netlist and the floorplan's rows and holds it to 62% within 1.5 points. The netlist of runs lane-budgets to
setup-margin (21,262 cells) measures 61.9%. Beside the basis the check reports the cells' footprints in the
layout, which include what the layout adds. For run setup-margin they fill 63.65% of the core with the macros
after the floorplan, 64.2% after placement and 66.1% finished. These figures are for information and are not held
to the 62%.

The core is inset from the outline by four sites at the west and east edges and by about one row at the south and
north edges, which gives an outline of 1270.56 x 1100 um. The pins lie on the outline, and the partition has no
power ring. The width must stay within two limits set by the strip. With the band and north margin as built (strip
height 1279.32 um), it must be at least 1256.64 um for the strip to keep 4:1, and at most 1345.23 um for the strip
to stay within 7 mm2. A netlist that needs less area keeps a width of 1256.64 um or more, and its utilization falls
below 62%.

With two lanes the netlist needed an outline of 1621.44 x 1100 um at the same utilization (runs record "Final
outline"), and the strip would have been 6576.48 x 1270.10 um, 8.35 mm2, over the specification's 7 mm2. The
partition is therefore built with one lane.

The six macros are rotated and stand as columns, three at the west side and three at the east side, each with
its pin edge facing the centre of the partition. The alignment macros form the outer columns and stand against the
north edge, where the remote streams enter, macro 0 (remotes 0 and 1) at the west and macro 1 (remotes 2 and 3) at
the east. Of the two weight-store columns on each side, one stands against the south edge and the other against
the north edge, so that each pin edge faces open rows for most of its length. A channel of 40 um between adjacent
columns holds the input and read data registers of the column whose pins face it. Signals from the outer columns
reach the centre on Metal5 over the inner ones. The lanes and the estimation logic sit between the inner columns,
which leave about 357 um of width at the one-lane outline, and the south pins are clustered at the middle of the
south edge at a pitch of 0.48 um (x 574.32 to 696.72 um).

.. figure:: pictures/mrc_part.png
   :width: 100%

   The finished partition of release 2.4 without its supply grid, drawn by ``make picture-part`` from its
   GDS and DEF (run release24b's DEF). The darker edge of each SRAM holds its pins.

Strip
~~~~~

The band is set by its widest cut, just west or east of the centre logic. There the buses of two partitions pass
in the two horizontal layers, with P0's partial sums already added to P1's under P1.

============================================================ =======
wires at the widest cut, one lane                            count
============================================================ =======
partial sums of P0 plus P1, I and Q                          64
tag, valid, first and commit                                 11
power partials of P0 and P1                                  60
refo_* of P0 and P1                                          70
refi_*                                                       35
align_adv, active, pend, ready and head of P0 and P1         24
align_go, align_join, align_arm, align_commit                4
pcfg_* inputs of P0 and P1                                   64
pcfg_* outputs of P0 and P1                                  24
scan, from P1 to P2 and back to the west edge                16
clock, reset, scan_en and test_mode                          4
total                                                        376
============================================================ =======

The band is 44 rows and the inset high as built (runs record "Top on the one-lane partition"); 42 rows were the
first estimate, and the placed design crosses the widest cut with 580 nets. The top's flow sets the horizontal
tracks of Metal3 and Metal5 to 0.42 um, in place of the kit's default of 0.48 um, and the router keeps 15% of Metal3
and 5% of Metal5 for the cells' own wiring. That leaves 4.29 tracks per micron of band height, so the 580 nets need
135 um, and the turns under the partitions' pin clusters and the space below the partitions take the rest (*Top
floorplan*, section Band height). The top's own logic and its two reciprocal macros cover 0.278 mm2 before scan
insertion, which is 32% of the band's 0.860 mm2.

================================ ======================================== ====================
item                             basis                                    value
================================ ======================================== ====================
channel between partitions       63 sites, within the specification's 40  30.24 um
band                             43 rows of 3.78 um, inset and pin space  167.16 um
north margin                     pin stubs, two rows and the inset        12.16 um
strip width                      4 x 1270.56 + 3 x 30.24 um               5172.96 um
strip height                     167.16 + 1100 + 12.16 um                 1279.32 um
strip area                       5172.96 x 1279.32 um                     6.618 mm2
area margin                      7 mm2 less the strip area                0.382 mm2, 5.5%
aspect ratio                     5172.96 / 1279.32                        4.04:1
aspect margin                    strip width less 4 x 1279.32 um          55.68 um, 1.1%
================================ ======================================== ====================

The strip's rows keep 0.84 um inside its north and south edges, so that the outer rails stay within the outline,
and the core has no other margin. The north margin holds the top's wires from its rem_* pins down to the partition
pins and the buffers of the remote ports. P0 and P3 abut the west and east edges, and the channels hold no cells.
The aspect ratio leaves less margin than the area. Each row added to the band or the north margin needs 15.12 um
more strip width for 4:1, so the margin allows three more rows.

The two reciprocal macros stand mirrored (MX) with their pins facing north at the east end of the south edge, 20.0
um apart, with the east one within a site of the east edge. Beside the centre they had closed most of the band's
Metal3 where the most bus wires cross. The top's logic has no placement region. The flow places two groups of
registers: the reset synchronizer at the centre of the band, and the 66 registers of the combined sum in four rows
from x 1560 um, west of the centre beside the gain products and the rounding that they feed. Left to the placer, the
two halves of the combined sum can stand on either side of the centre, and the buses between them then take the
band's centre cut beyond its 654 tracks. In the finished layout the gain products and the rounding stand under P0
and the west half of P1 (x 450 to 1430 um). mrc_out_merge and the reference register stand under the inner halves of
P1 and P2 (x 2050 to 3270 um), mrc_align_ctrl and mrc_cfg under P2 (x 2990 to 3510 um), and the power sums, the
table lookup and the tables' read-data registers between the east end of P2 and the tables (x 3740 to 4660 um). The
south pins sit at the centre (x 2532 to 2640 um), and the north pins directly above their partitions. Pin orders are
given in *Konin-MRC integration notes*, section Pin orders.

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

Strap widths keep each segment within the technology LEF's average current density (DCCURRENTDENSITY). The
workload run draws about 31 mA per partition and 144 mA for the strip in release 1.3, and less in release 2.0, and
the straps stay far inside the limits at those currents.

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

Cells are counted in synthesis at the slow corner, macros included.

============================== =================== ===============================================================
level                          cells               source
============================== =================== ===============================================================
mrc_part, first RTL, one lane  31,813              first synthesis at the slow corner
mrc_part, first RTL, two lanes 48,101              first synthesis at the slow corner
mrc_part, as built, one lane   21,355 to 21,490    synthesis at the slow corner after the reductions
mrc_part, reduced, two lanes   34,711 to 34,900    the runs table, layout runs of the partition
mrc_top, own logic             about 16,070        synthesis at the slow corner, with 1,793 registers and the two
                                                   reciprocal macros
whole block                    about 101,500       four partitions of 21,355 cells and the top, with 26 macros
============================== =================== ===============================================================

The first RTL exceeded the planned 26,000 cells per partition at either size. The alignment unit then replaced its
130-entry tag FIFO with the four start-of-symbol records, and the lane and the weight store were reduced. One lane
comes nearest the planned size, it is accepted by *Konin-MRC requirements*, section Size, and it keeps the strip
within 7 mm2 (see Floorplan).

Verification
------------

The reference model and *Konin-MRC interface* come before the RTL. The top-level testbench checks all outputs
against the model, and its runs are the following. Every run uses carriers 0 and 1.

============= ========================================================================================
run           content
============= ========================================================================================
workload      16 remotes, both carriers at the LTE rate with reference symbols and a different reference
              remote per carrier, which prints FIGURE max_latency_cycles and gives the activity for power
capacity      all remotes offer an element in every cycle, which prints FIGURE carrier_re_per_kcycle for
              the lowest carrier
carriers      one and two carriers with bursts, and each carrier disabled and enabled again during
              traffic
skew          a skew of 128 elements at the LTE rate with rem_ready falling only for the two-cycle rule and
              the lane pacing, then 129 and more
credit        the latest remote writing on the same edges as the reads until the buffers are full, with an
              assertion that credits equal complete REs
backpressure  out_ready held low in bursts during full traffic with read responses, and no RE lost
remotes       remotes enabled and disabled in traffic, including the leading remote, a stalled remote, a
              remote that is alone in its partition, and a misplaced start of symbol
tags          misplaced and mismatched starts of symbol, in leading and trailing remotes, and a reference
              remote lost inside an RB
wide          RB_COUNT of 25 and 100 besides 6
disabled      remotes disabled from reset, a disabled reference remote, and the first reference symbol of a
              newly enabled remote
config        configuration writes and reads during traffic, including changes of the reference remote
reset         reset in mid-traffic with skew, and a transfer in the first cycle after release
============= ========================================================================================

All twelve runs pass in the sign-off bench group, at the top level and for the partition in place. The project's
own scripts cover a scan shift simulation through all eight chains, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels, and latency and reference arrival in a simulation
of the routed netlist.

Risks
-----

* The read data of the alignment and weight macros takes 80% of the period at the slow corner.
* The strip keeps 1.1% of aspect margin (55.68 um). The partition width must stay between the limits given in
  Floorplan, and the band and north margin together can grow by three rows at most.
* The band's height is set by routing. The first global routes of the top, on the two-lane buses with the
  four-way add at the centre, stopped with congestion beside the centre (runs record "Top global route").
* The four-way sum takes its inputs from the end partitions. On the two-lane abstract it missed
  setup by 0.352 ns after placement (runs record "Top on the partition's abstract").
