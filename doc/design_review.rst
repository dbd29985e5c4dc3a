Konin-MRC design review
=======================

The plan was reviewed by reading it against *Konin-MRC requirements* alone, before any design work. Concrete cases
were worked through it step by step in three classes: ordinary operation, limits with errors and mode changes, and
budgets. Area, pin counts, timing budgets, the clock and power plans and the design's own hazards were recomputed,
and only faults that could be shown with a failing case were kept. That review gave DR1 to DR13. The fixed plan
was reviewed again in the same way, which gave R1 to R6, and their fixes are part of *Konin-MRC interface*. No
requirement was eased for any fix.

Severity is high where data is lost or corrupted or the sector stops, and medium where a requirement, budget or
sign-off check is missed without a functional fault. The last column names the testbench run, script or flow run
that shows each fix, with its result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Credits followed the least buffer fill. A read and a write of the lagging remote on the same edge left the
       fill unchanged, so a complete RE earned no credit, and the lost credits accumulated until the buffers were
       full and the sector stopped.
     - high
     - Credits follow the least count of elements written over the joined remotes, which reads do not enter.
       R3 adds the count of credits sent.
     - Run credit: every RE comes out exactly once and in order while the latest remote writes on read edges
       until the buffers fill (passes in the testbench as run by sign-off)
   * - DR2
     - The reference element reached refi two to three cycles apart for successive REs while the four elements
       of an RE span four cycles. No fixed delay paired them, and half of each carrier's weights used the next
       carrier's reference.
     - high
     - The reference element travels with its carrier and is paired with the RE it belongs to. Since R2 it reaches
       refi 8 edges after its align_go, and the lane pairs it by a fixed delay.
     - Run workload with both carriers of the one-lane build and reference symbols, weights compared with the
       model bit for bit through the output (passes in the testbench as run by sign-off)
   * - DR3
     - Carriers 0 and 1 shared lane 0. Adjacent REs of the same lane overwrote a read register or met on one macro
       read port, and REs were lost in ordinary traffic.
     - high
     - A lane serves the carriers whose number modulo LANES equals the lane's, so consecutive REs alternate lanes.
       align_go is at least two cycles apart, and four for the same lane.
     - Runs carriers and capacity with one and two carriers, the most that the one-lane build carries, with each
       RE checked (passes in the testbench as run by sign-off)
   * - DR4
     - align_go did not depend on out_ready. With out_ready low for 30 cycles about 15 REs reached a merge that
       held one, 14 were lost, and rem_ready did not fall.
     - high
     - A 16-entry output FIFO is added, and its free entries, counted against the REs in flight, gate align_go.
       R4 adds the reservation for read responses.
     - Run backpressure, with no RE lost and backpressure reaching rem_ready (passes in the testbench as run by sign-off)
   * - DR5
     - The lowest enabled remote wrote the tag FIFO. Disabled while it led by 30 elements, it left 30 tags to be
       written again, and every later RE carried the tag of the RE 30 places earlier.
     - high
     - The first joined remote that delivers an RE defines its tag. The tag FIFO was later replaced by four
       start-of-symbol records per partition, written by the same rule.
     - Run remotes, disabling the leading remote during traffic (passes in the testbench as run by sign-off)
   * - DR6
     - 128 words per remote held only 127 unread elements once the latest remote's element arrived, and a read
       freed its word three cycles later. About 126 elements of skew were absorbed, and more held back the FFT
       block.
     - medium
     - A register stage per remote ahead of the write port gives 130 elements per remote (three entries for the
       remotes read last), and rem_ready falls at 130 unread elements.
     - Run skew, at 128 elements and beyond, and run credit, which checks the 130 exactly (passes in the testbench as run by sign-off)
   * - DR7
     - Alignment counted elements from reset. After a reset in mid-traffic with 100 elements of skew, elements
       100 REs apart were paired for good. A stopped remote froze the sector until a symbol boundary that did not
       come, and a newly enabled remote paired its first element with the others' oldest.
     - high
     - Remotes join at a start of symbol 0, kept elements are checked against the RE's first tag, and a mismatch
       drops the remote and sets REMOTE_MISALIGNED. A disable acts at once. R1 makes the join sector-wide.
     - Run reset with skew, and run remotes with a stopped remote that is then disabled, a remote enabled in
       traffic and a misplaced start of symbol, and run tags (passes in the testbench as run by sign-off)
   * - DR8
     - Buffer and weight words of a disabled remote were never written, so four-state simulation gave X on
       out_data with out_valid high. A disabled reference remote corrupted all 16 weights of its carrier.
     - high
     - A remote that is not joined reads as zero, and a valid bit holds weight and power at zero until the first
       estimate (changed by R6). Estimation is skipped and flagged for a carrier whose reference remote is not
       joined, and no RE of a carrier is sent before its first estimate.
     - Run disabled (passes in the testbench as run by sign-off), and the four-state simulation of the RTL (tests/xcheck), which passes
       for 400 cycles after reset
   * - DR9
     - The lane clock gate followed the carrier enables. Disabling carriers at a symbol boundary stopped the last
       RE of the previous symbol inside the lane's pipeline, and the merge waited for it forever.
     - high
     - The gate stays open while a carrier of the lane is enabled or any stage or weight write of the lane is
       pending.
     - Run carriers, disabling and enabling again the carriers of the lane during traffic (passes in the testbench as run by sign-off)
   * - DR10
     - The top's 20,000 cells and two reciprocal macros (0.40 mm2) did not fit a 130 um band under P1 and P2,
       and the cut beside the centre carries nearly two partitions' buses rather than the 280 wires counted.
     - medium
     - The band is derived from the widest cut and the top's cells, and only the centre logic sits at the
       centre. The reciprocal macros stand where no bus passes.
     - Top layout runs (runs table, top-6 to top-23): the band of 166 um routes with no router violation, and
       the sign-off goal die_area_um2 passes at 6.618 mm2
   * - DR11
     - Rotated SRAMs turn their Metal4 supply pins east-west, parallel to Metal5. A TopMetal1 strap at the stock
       pitch missed the VDD! pins in about half of the placements and left supplies unconnected.
     - medium
     - A grid per macro instance places TopMetal1 straps at offsets from its pin edge over VDD!, VDDARRAY! and
       VSS!, with via stacks to Metal4. An unrotated macro gets Metal5 straps across its pins.
     - Partition grid runs (record Walls in the power grid), and the sign-off checks grid and macros, which pass
       at both levels
   * - DR12
     - The lane wait of at most 3 cycles held only with four carriers. With two carriers on one lane, RE k of a
       burst waited 2k cycles, which gave the fourth RE a latency of 19. A registered align_adv at edge 1 also
       needs the handshake of the same cycle.
     - medium
     - rem_ready paces each remote to one element of a lane every four cycles. align_adv taken from the handshake
       is a stated exception, and the bound is 13 edges nominal and 17 at most.
     - Latency in all testbench runs (FIGURE max_latency_cycles 13, 14 after a reset) (passes in the testbench as run by sign-off), and the
       routed-netlist simulation (make gate-sim), which measures 13 edges over 3,456 REs
   * - DR13
     - Budgets taken from P0 and P3 alone held neither setup at pins away from the middle of the edge (2.36 mm from
       the centre, not 2.1) nor hold in P1 and P2, whose runs are nearly zero. Flat hold slack at the ports went
       negative.
     - medium
     - Maximum delays come from the farther of P0 and P3 at each pin's offset and minimum delays from the
       nearer of P1 and P2 with no wire. The south pins are clustered at the middle of the edge.
     - Flat timing script with the table of flat against budgeted slack per port, both modes, both corners
       (make flat-timing): every port of all four instances non-negative in both modes at the slow and fast
       corners, worst +0.138 ns setup and +0.056 ns hold. Against the budget itself the top misses refi_data at
       u_part0 by 0.294 ns at sign-off, which stays open
   * - R1
     - Partitions had no common join point. A remote enabled in traffic as the only enabled remote of its
       partition joined at the next start of symbol 0 in its partition, and its products were added to the partial
       sums of other REs.
     - high
     - The top arms a join when the first RE of symbol 7 is read, and all armed remotes join at the common start
       of symbol 0 once each partition with an armed remote shows align_ready.
     - Run remotes (passes in the testbench as run by sign-off)
   * - R2
     - A reference element left its partition in the read slot of its reference remote. With the reference
       remotes of two carriers in different slots, the references of successive REs met on the single broadcast
       path.
     - high
     - Each reference element is held to the fixed slot after the fourth remote.
     - Run config, which moves carrier 0's reference from partition 0 to partition 3 close to a start of
       symbol, with the two carriers' references in different partitions (passes in the testbench as run by sign-off)
   * - R3
     - Disabling a remote that had stalled while the others filled their buffers raised the least held count by
       up to 129 at once. The partition sent one credit for it, and the sector stayed below the LTE rate.
     - high
     - The partition counts the credits it has sent and sends one per cycle while that count is below the least
       held count.
     - Run remotes, disabling a lagging remote while the others hold 130 elements (passes in the testbench as run by sign-off)
   * - R4
     - A read response took a free output entry that the count gating align_go had already promised to an RE in
       flight, and that RE found the FIFO full.
     - high
     - A waiting response reserves an entry in the count that gates align_go and takes the next free entry
       before a new RE.
     - Run backpressure, with configuration reads while the output FIFO is nearly full (passes in the testbench as run by sign-off)
   * - R5
     - The top and the partitions applied a configuration change at the first symbol boundary that each saw. A
       write that arrived between the two was applied at different symbols, and one symbol was combined with
       mixed settings.
     - high
     - The change is committed with the align_go of one start-of-symbol RE and travels with that RE to the top's
       stages.
     - Run config (passes in the testbench as run by sign-off)
   * - R6
     - The weight valid bit was set when the first estimate was written, in the middle of a remote's first
       reference symbol. The rest of that symbol was combined with old contents of the weight store.
     - high
     - The valid bit is set only at the start of the symbol after the reference symbol in which the weight of
       RB 0 was written.
     - Run disabled and run tags (passes in the testbench as run by sign-off)

Review of the implementation
----------------------------

The landed layouts were reviewed in the same way once both levels had had a full sign-off run. The findings and
their fixes are below, with the run that shows each result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The partition's inputs that land in a register at the pin were budgeted at 1.35 ns, the top's register and
       2 mm of wire with nothing to spare, while the partition kept 5 ns for one flop. Its synthesis then built
       the reference adders and the credit loop slowly, and the top missed by 0.294 ns over 32 endpoints on
       refi_data into u_part0.
     - medium
     - Budgets by class in *Konin-MRC partition port budgets*: a register at the pin leaves its side about
       1.5 ns, the reference element, the credit loop and the reset split the period by estimate.
     - Run part-remote: partition sign-off PASS, setup +0.138 ns; run top-34: top sign-off slack passes, flat
       timing of both levels passes with every partition port non-negative (runs "Closure of both levels")
   * - I2
     - The flow timed its slow corner on nominal capacitance and 2 ohm a cut, where sign-off extracts 12% more
       capacitance and the LEF's 20 ohm. The top's routed +0.024 ns became -0.294 ns at sign-off.
     - medium
     - The flows take the LEF's cut resistance, and the ECO, flat timing, the views and the hand-off use an
       extraction per corner in OpenROAD, as sign-off's, with capacitance at 1.12 and 0.88 of nominal.
     - Run rc-correlation; on top-34 the flows' extraction gave -0.173 ns where sign-off gave -0.171 ns on the
       same layout (top-33)
   * - I3
     - The top's scan segment stood between u_part1 and u_part2, so sign-off's equiv and rtl checks met a rewired
       instance pin that [[inserted]] cannot name, and every chain ran 4.5 mm back to the west edge without a flop.
     - medium
     - The segment is stitched at the tail of every chain, from the east partition's scan_out through a lockup
       latch and one strip of the band east to west, to scan_out.
     - make scan-part and scan-top: all eight chains shift (1,892 to 1,897 flops at the top); sign-off's equiv
       and rtl checks of the top pass, and make equiv-top is EQUIVALENT
   * - I4
     - Seven mutants of the top survived (23 of 30 against 26), among them the false start of symbol beyond the
       128-element skew, an error case the specification did not cover.
     - medium
     - The error case and the output held while out_valid is low are specified and tested, and the reset run
       reads every register first after a mid-traffic reset. The six survivors were traced again through the
       RTL to the top's ports, and none shows under an input that the interface allows. Still open, listed in
       signoff/pending.
     - Runs so_mut_top (24 of 30), so_mut_part (26 of 30), mb_top (24 of 30, runs record "Join after a rejected
       remote") and the release sign-off
   * - I5
     - The utilization check compared a netlist with tie cells and port buffers after the floorplan, not the
       synthesized netlist with scan twins that fixed the outline, and listed 63.65% as a miss.
     - low
     - The basis is stated in *Konin-MRC design specification*, section Floorplan, and the check measures it,
       reporting the placed and finished figures beside it.
     - make check-partition (62.0% basis) and make check-partition-bad
   * - I6
     - The plan put the reciprocal tables at the centre on either side of the south pins, where the layout and
       the floorplan notes have them at the east end.
     - low
     - The plan, the floorplan notes and the integration notes describe the layout as built.
     - Read against the final DEF
   * - I7
     - The README's picture showed mostly the supply straps.
     - low
     - Pictures of the strip and of the partition without the supply straps, made by make picture and make
       picture-part.
     - doc/pictures
   * - I8
     - There was no ECO stage on the routed databases.
     - medium
     - flow/mrc_part/eco.tcl and flow/mrc_top/eco.tcl, run by make after routing: sign-off's extraction, setup at
       the slow corner and hold at the fast one in sessions of their own, incremental routing.
     - Runs top-24 to top-34: on the release top one round took setup from -0.028 to +0.013 ns; a second round
       was seen to lose 0.19 ns and is not made
   * - I9
     - The partitions' clock pins sat 2.2 to 2.9 ns behind clk and the registers of both levels 4.1 to 4.2 ns, so
       5% variation on the branches that two ends do not share cost setup on every path between a partition and
       the centre.
     - medium
     - Fixed. The tree's cells may stand up to 1200 um apart, from a sg13g2_buf_16 root, in place of 41 levels,
       and the top's registers are at 2.8 ns on the release layouts. Measured after I1, the clock derates cost
       the top's worst path 0.04 ns. Their 0.37 ns lies on the input ports, whose delays count from the mean
       arrival at the port registers. A trunk of the top's own was built and gained 0.02 to 0.08 ns on the
       paths between the partitions and the top, but not on the worst path, so it was not taken.
     - Runs cts-a to cts-c, top-26 and top-34 (runs "Closure of both levels"), trunk-base and trunk-1 to
       trunk-3 (runs "Top clock trunk")
   * - I10
     - A partition whose joined remotes were all dropped by the alignment check kept the weights that it had
       prefetched before the drops, made no prefetch while empty, and combined them into its first RB after the
       next join. Found by reading the RTL of release 1.0.
     - high
     - The weight store clears a remote's prefetched weights on a drop as well as on a new enable. Release 1.1
       makes the change as a functional ECO on the finished partition of release 1.0: four gates, every other
       cell in its place, and the strip's database unchanged.
     - The tags run, extended to a rejoin of the emptied partition, fails on release 1.0 (24 REs) and passes on
       release 1.1 (runs "Partition emptied by drops"); the ECO's netlist is proved equal to the patched RTL,
       and sign-off of the ECO passes at the partition (runs "Release 1.1 weight-store ECO")
   * - I11
     - The hand-off timing models stated their clock-to-output arcs without the 5% late and early derates of
       the data, so the strip's outputs read up to 0.24 ns early at the slow corner (cfg_ready).
     - medium
     - The model sessions scale the output arcs by the constraints' derates, and the check of the models
       against flat timing covers both corners and every port group, with a limit of 0.02 ns.
     - make handoff and make handoff-bad (runs "Strip Liberty with the late derate")
   * - I12
     - In a partition that keeps a joined remote, a drop after the weights of the next RB were read left the
       dropped remote's weight power in the power that the partition had already sent for that RB, so the top
       normalized the whole RB by too large a power. The bench left two RBs after each drop unchecked and did
       not see it. Found by reading the RTL of release 1.1.
     - high
     - The partition takes the dropped remotes' weight power back from the power that it sent, by five packets
       that the top's 28-bit accumulator adds to minus that power, and holds the dropped remotes' bits of
       pcfg_misaligned high until it has; the top issues no read while any bit is high. Release 1.2 makes the
       change as a functional ECO on both finished levels of release 1.1. *Konin-MRC interface* gives the first
       RE that leaves a dropped remote out, and the bench checks from there on.
     - The tags run with the narrowed bench fails on release 1.1 and passes on release 1.2; without the top's hold
       it fails one RB after a drop; the ECO's netlists are proved equal to the patched RTL (runs "Release 1.2
       power ECO")
   * - I13
     - A remote disabled by REMOTE_EN while joined left the combined sum at once, but its weight power was not
       taken back: the RB whose weights were read before the disable kept it and left with the wrong gain, which
       is RB 0 of the next symbol when the disable is written in the last RB of a symbol. The bench left no
       disable in the last two RBs of a symbol. Found by reading the RTL of release 1.2.
     - high
     - A disable of a joined remote joins release 1.2's correction as a drop does, and holds the remote's bit of
       pcfg_misaligned until the power is taken back; a remote enabled again before then keeps its prefetched
       weights until the correction has read them. STATUS REMOTE_MISALIGNED is set only for an enabled remote,
       so the hold of a disable sets no status bit. Release 1.3 makes the change as a functional ECO on both
       finished levels of release 1.2. *Konin-MRC interface*, section Joining the sector, gives the RE at which a
       disable takes effect and the outcome of each case that meets it.
     - The tags run with disables in the last RB of a symbol, after the next RB's weights were read, of a
       reference remote and of a whole partition fails on release 1.2 and passes on release 1.3; the skew run
       holds at a skew of 128; the ECO's netlists are proved equal to the patched RTL (runs "Release 1.3 disable
       ECO")

Release 2.0 power change
------------------------

The changed plan of release 2.0, with its clock-gated register groups, was given with *Konin-MRC requirements*
and *Konin-MRC interface* to a reviewer who had no part in it, before the RTL change. It gave P1 to P11. Severity
is high for wrong function or a missed target, medium for a target at risk or a gap in verification, and low for a
fault of the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Nothing shows that each gate is open at every edge at which its group loads. A gate that stays closed at a
       load shows only if some run reads that register later, and a widened enable, or a test enable tied low,
       changes no output of the RTL bench, so its mutant cannot be caught.
     - medium
     - Each gated register keeps its own load condition behind a gate that is wider, and the hold multiplexer goes
       only where the enable is the load condition. A mutant of an enable that changes no port is left to the
       mutants check, which proves such power-saving enables. A proof of the
       gated netlist against release 1.3's RTL was tried and does not serve, since the weight store's macro
       address and data pins rightly differ on idle cycles.
     - All twelve bench runs on the RTL and on both netlists; the mutants check; the failed proof is in the runs
       record "Release 2.0 power recovery"
   * - P2
     - scan_en is held by case analysis in both modes, so the paths from scan_en to the gates' test enables, like
       those to every scan flop's scan enable, are never timed, and the fall of scan_en before capture is not
       checked.
     - medium
     - Release 2.1 times scan_en as an input of the shift mode with that mode's port budget at both levels, and
       the specification states that its fall before capture and its rise after it reach every scan enable
       within one shift period. The top's ECO rounds repair scan_en's net, which release 2.0's flow had strung
       along the band in small cells.
     - Sign-off's slack check of each level in shift, and ``make scan-enable`` at each level and flat, which
       failed on release 2.0's strip by -1.14 ns (runs record "Release 2.1 tape-out readiness")
   * - P3
     - With remotes joined, a CARRIER write that disables every carrier is never committed, because no start of
       symbol is read again, so the lane's own gate stays open.
     - low
     - None in release 2.0, which changes no behaviour at the ports. *Konin-MRC interface* applies carrier
       enables at a symbol boundary, and the lane's gate has behaved so since release 1.0.
     - Open, listed in the README
   * - P4
     - The targets were not split between the levels, and the instance whose power the partition target binds
       was not named. Four partitions at 33.0 mW with an unchanged top give 158.0 mW.
     - low
     - The plan names u_part0's run as the partition's figure and gives the top the 23.5 mW that four
       partitions at 33.0 mW leave under 155.5 mW.
     - Design specification, section Power and clock gating
   * - P5
     - The output FIFO's saving of 3.8 mW broke the plan's own rule of 0.02 mW a gate, which gives 3.7 mW.
     - low
     - Corrected to 3.7 mW.
     - Design specification
   * - P6
     - The gate counts disagreed: the table has eleven partition gates, the text said nine, and the unit table
       said eight outside the lane where there are ten.
     - low
     - Corrected: eight gates in the lane and ten more in the partition.
     - Design specification
   * - P7
     - "turn and (push or pop)" and "the reference flag" were open to readings under which the alignment gate
       drops every other load, and the reference chain sends a stale element for reference remotes 1 and 2.
     - low
     - The plan defines the stage entries (the pair input registers stay ungated), turn as the remote's write
       cycle, and the flag as the one that the read pipeline carries for refo_valid.
     - Design specification; the workload, config and disabled runs change the reference remote and pass
   * - P8
     - The read-data registers of the weight store stand at four macros' pin edges, so one gate's subtree spans
       the partition.
     - low
     - None. The tree builder buffers below the gate and balances the subtree with the free branches.
     - Sign-off's clocks and slack checks of the partition
   * - P9
     - Port registers stand behind gates: the refi registers behind the channel estimation gate, and psum behind
       the lane's gate since release 1.0.
     - low
     - None. The port budgets count from the mean arrival, and the gated branches are balanced with the free
       ones.
     - Sign-off's clocks check (port skew) and the port budgets in flat timing
   * - P10
     - The power grid section said that the workload power had not been measured, while the gating section
       quotes it.
     - low
     - The section gives the measured currents.
     - Design specification, section Power grid
   * - P11
     - *Konin-MRC interface*, section Latency, says that with out_ready high an RE is loaded into out_data at edge
       12 after its align_go, while its own partition timing and the plan's pipeline give edge 11.
     - low
     - Release 2.1 corrects the section to edge 11, and reads the rest of it against the RTL and the bench. It
       now also gives the RE at a join point, which takes 13 edges where its latest remote joins alone in its
       partition, and says that edge 11 holds whenever no earlier entry waits in the output.
     - A latency probe beside the bench, outside the repository: every one of 249,520 loads with the output
       empty fell at edge 11 over the twelve bench runs and three latency cases at four simulator seeds, and a
       probe that expects edge 12 fails (runs record "Release 2.1 tape-out readiness")

Faults of release 2.1
---------------------

Simulation of the delivered strip and of the partition built with LANES = 2 found the faults F1 to F10 of release
2.1's RTL at its ports, and testing of the repairs found F11. Severity is as in the section above. Release 2.2
repairs each, and the runs record "Release 2.2 functional repairs" gives the causes and each test's failure on
release 2.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Remotes enabled into an empty sector, one past the start of symbol 0 that the other keeps, are joined a
       subframe apart.
     - high
     - A remote that delivered a start of symbol 0 without keeping it sits out and joins at the next armed join;
       F12 widens it to every remote that has passed a start of symbol 0.
     - case straddle
   * - F2
     - A remote enabled while a join is armed, after it delivered that join's start of symbol 0, stops the sector.
     - high
     - The enable counts for a join only as it was when the join was armed.
     - case late
   * - F3
     - A remote dropped while a join is armed discards the join's start of symbol 0 and holds the join.
     - high
     - A dropped remote still read for the REs it holds ahead keeps the start of symbol 0.
     - case rejoin
   * - F4
     - Take-backs of two partitions a few cycles apart add one partition's power to another carrier.
     - high
     - Each carrier's power packets are summed apart.
     - case power
   * - F5
     - A take-back that starts right after a read takes the power from the wrong RB.
     - high
     - No take-back pass starts beside a read.
     - case takeback, unit bench tb_takeback
   * - F6
     - The first RB after the whole sector was disabled is sent with value 0.
     - high
     - A partition's valid weights count only while it has a joined remote, and a take-back carries those of the
       remotes that stay.
     - cases power and weightless
   * - F7
     - With LANES = 2, the RE after a committing start of symbol takes the old carrier order.
     - medium
     - With two lanes the new carrier enables reach the alignment unit in the cycle of the commit.
     - unit bench tb_lanes
   * - F8
     - A reset during a RECIP write can write an entry that nobody wrote.
     - medium
     - The lookup's valid register, which the tables' controls follow, takes its reset at the clock edge.
     - unit bench tb_recip_reset
   * - F9
     - cfg_ready is low for up to 6 cycles while a RECIP access waits, where the interface says 4.
     - low
     - A carrier is looked up once its power stands still, and cfg_ready is low for 2 cycles at most.
     - the bench's cfg_ready limit, case power
   * - F10
     - A skipped estimate is written when the next RB of the same carrier brings the reference.
     - high
     - The missing-reference flag is latched with the RB's last RE.
     - case reference, unit bench tb_lanes
   * - F11
     - A partition emptied at an RE that opens an RB takes the previous RB's power from the next RB.
     - high
     - Such an RE clears the slot's prefetched weights, and the take-back waits for that clear.
     - case opener, and the tags run at bench seeds 151 and 183


Faults of release 2.2
---------------------

Two joins that release 2.2 repaired had a second way in, found by simulation of the delivered strip, with the remote
streams within the 128 elements of skew that the requirements allow. Release 2.3 repairs both, and the runs record
"Release 2.3 join repairs" gives the cause and each test's failure on release 2.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F12
     - The sector is disabled and two remotes are enabled again, one of which delivered the start of symbol 0
       that the other keeps while it was joined; the sector stops for good. The same cause held the join for a
       subframe after a remote was rejected before the join.
     - high
     - Every start of symbol 0 that a remote delivers marks it as having passed it, kept or not.
     - cases reenable and reset
   * - F13
     - A remote dropped while a join is armed, whose misplaced element is that join's start of symbol 0, stops
       the sector once its held REs are read.
     - high
     - A misplaced element at the RE of a start of symbol 0 that the partition holds marks the remote as having
       passed it.
     - case symbol0

Faults of release 2.3
---------------------

Simulation of the delivered strip found a join that release 2.3's repair left open and an element sent with the
wrong tag, both with the remote streams within the 128 elements of skew. Release 2.4 repairs both, and the runs
record "Release 2.4 join and tag repairs" gives the cause and each test's failure on release 2.3's RTL. The first
form of the repair, which added the partition output align_passed, was given with *Konin-MRC requirements*, the
plan and *Konin-MRC interface* to a reviewer who had no part in it. It gave R1 to R3, which the repair as released
resolves, and the notes below the table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F14
     - A remote counted for an armed join whose element at that join's start of symbol 0 is misplaced, and whose
       partition does not track it (an armed joiner, or a remote dropped while the join is armed), stops the
       sector until it is disabled.
     - high
     - A partition raises align_passed once a local remote has delivered the RE 129 REs after the join's start
       of symbol 0. The top returns align_past to every partition, and each marks its remotes that keep no
       element as having passed that start of symbol 0.
     - cases passed and alone
   * - F15
     - After a write that empties the sector while it reads, the RE read with align_go in cycle 2 or 3 is sent
       with the tag of the RE before it.
     - medium
     - The top carries each read's tag along the read line, and an RE with no valid partial sum takes it from
       there and opens an RB where it has sos or follows the twelfth RE of its carrier's RB.
     - case empty
   * - R1
     - The first threshold, the RE 128 after the start of symbol 0, had no margin. A remote exactly 128 behind,
       held by its pacing, could transfer its start of symbol 0 a few edges after the leader's element and be
       marked first.
     - medium
     - The threshold is the RE 129 after the start of symbol 0, so the late remote has also delivered the element
       after its start of symbol 0, at least two cycles earlier.
     - reasoning (no bench case places a remote exactly 128 behind)
   * - R2
     - The top stopped waiting for align_ready once any partition showed align_passed, but a partition with no
       joined remote could not see that and left its armed remote unmarked into the join.
     - medium
     - align_past returns the verdict to every partition, which marks its remotes, so align_ready rises and the
       top keeps its wait.
     - case alone
   * - R3
     - A partition with joined remotes took only its own remotes as evidence. Where its joined remote was the
       slowest of the sector, the leaders waited with rem_ready low for about 580 cycles.
     - medium
     - The same return path: the first partition to see the RE marks the remotes of every partition.
     - reasoning (no bench case measures the length of this wait)

The reviewer also noted these points, which the documents now state or which need no change. The port table
defined align_ready without the remotes that have passed, and did not say whether the verdict outlives a disable
of the remote that gave it (align_past holds until the join is read or the arm falls). The RE read by no partition
keeps the departed remotes' prefetched power in the top's accumulator for its carrier. It cannot show, because
every remote that joins after the sector was emptied has invalid weights until the next reference symbol, and the
first RB opened after the join restarts the accumulator. Where that RE's commit enables a carrier, it opens a
symbol and so an RB, and is not sent.
