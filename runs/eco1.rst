Release 1.1 weight-store ECO
============================

Release 1.0 combined stale weights in a partition whose joined remotes were all dropped by the alignment check.
The weight store cleared its prefetched weights (registers ``next``) only at the edge that enabled a remote, so
after the drops the empty partition kept them, made no prefetch, and combined them into its first RB after the next
join. The tags run, extended by the bench patch, shows it on the release 1.0 RTL in the 24 REs of that RB (runs
record "Partition emptied by drops")::

    tags             0.7 s  BENCH FAIL cycle 37798: element 7488 (RE 8064, tag 40): expected Q 2791 I -2535, seen Q 3963 I -3598

Release 1.1 clears ``next`` of a remote on ``clear``, a drop or a new enable (eco/mrc_wstore.patch). It is made as a
functional ECO on the finished partition of release 1.0, so that the four instances take it with no change to the
strip's database. rtl/, tb/ and the flow scripts of release 1.0 are unchanged, and make still rebuilds release 1.0
with the same DEFs. ``make eco1`` copies the sources to build/eco1/src, applies the patches of eco/, and generates
the bench cases again. With the patches, the tags run passes and so do the other eleven::

    tags             0.7 s  BENCH PASS  FIGURE max_latency_cycles 13

The netlist change
------------------

In the final netlist of release 1.0, each remote's term "no new enable" is an OR gate of remote_en_previous and the
inverted enable. flow/mrc_part/eco1.tcl finds it by query for each remote, follows each of its loads through logic to
the registers that it reaches, and moves the three loads whose registers are all that remote's next-weight registers
(96 of them) to a new gate, sg13g2_nor2b_1, whose output is "neither a drop nor a new enable". The fourth load,
which reaches the valid and pending bits, the command enables and the read gates, stays on the term. The change is
four gates and twelve moved pins.

The cells of release 1.0 are locked while the legalizer places the four gates next to their loads (28.8 um of
displacement in all). The touched nets are routed incrementally; detailed routing ends with no violation, and the
antenna check finds none, so no repair is needed. Fill is placed again. Then the timing rounds of release 1.0 run on
the per-corner extraction. The slow round changed nothing (setup +0.057 ns before and after). The fast round found
no hold violation and padded one endpoint with one buffer, since it judged its 0.104 ns too narrow for coupling
(lane psum_i[21], scan data input). The finish and GDS are those of release 1.0's flow. The whole ECO, with the
views, takes under three minutes.

The equivalence checker proves the ECO's final netlist equal to the patched RTL (exit 0, scan held off) in about
two minutes. It finds the final netlist of release 1.0 different from the same RTL (exit 1), with the next-weight
registers of remote 3 and the term's OR gate named as suspects (``make eco1-equiv-bad``).

Size of the change and the goals
--------------------------------

The frozen check of the partition's ECO configuration compares its final DEF with release 1.0's. Ports, pins, pin
order, outline, clock tree and placement have no change. The goals follow from the change: four gates, each with
three nets routed again (the term, the drop pulse and the gate's output), and at most one repair cell of the timing
rounds for each gate, with two nets each. The router may also draw some neighbours again.

============== ===== ===============================================================================
figure         goal  run eco1-part
============== ===== ===============================================================================
cells_added    8     5: the four gates and the hold round's buffer
cells_removed  0     0
cells_resized        0
cells_moved    0     0
nets_rerouted  30    19: the 12 nets of the change, the 2 of the hold buffer and 5 neighbours
============== ===== ===============================================================================

Fill cells are not counted: 18 were removed where the gates and the buffer stand, and 13 put back round them.

The strip
---------

The strip's database is that of release 1.0. ``make eco1-top`` copies it and merges its GDS again with the changed
partition. The final DEF equals release 1.0's byte for byte (SHA-256 e7156ed3...), which ``make check-top-unchanged``
checks and which the partition's DEF in its place fails. The frozen check does not take a start that equals the final
layout ("frozen.start is the final layout itself"), so the strip's ECO configuration freezes its ports, netlist,
logic and clock tree against release 1.0's final netlist, and the DEF's equality holds its placement, wires, pins and
outline. The partition's new LEF equals release 1.0's.

Sign-off
--------

The full sign-off of each level's ECO configuration was run on these layouts, the partition first, since the
strip's levels check reads its run. Both were made with --record, which wrote their rows in runs/signoff.csv.

=================================== ============================= =============================
figure                              release 1.0 (part-keep)       release 1.1 (eco1-part)
=================================== ============================= =============================
verdict                             SIGNOFF PASS, 29 checks       SIGNOFF PASS, 30 checks
setup, func slow (ns)               +0.057                        +0.057
hold, func fast (ns)                +0.104                        +0.104
hold, shift fast (ns)               +0.045                        +0.045
cells as synthesized                21,473                        21,457
placed cells                        27,180                        27,185
wire length (um)                    1,397,902                     1,399,202
IR drop                             0.046%                        0.046%
power on the workload (mW)          36.42                         36.42
=================================== ============================= =============================

The ECO's synthesized netlist is the patched RTL synthesized as release 1.0's, the netlist that the equivalence
check of sign-off compares the final netlist with. Its 21,457 cells differ from release 1.0's 21,473, since synthesis
takes a slightly different form of the changed logic; the layout keeps release 1.0's cells and adds the four gates.

The strip's run eco1-top on the changed partition's views and GDS gave SIGNOFF OPEN, 30 checks passed, with the
mutants check open on its pending row (24 of 30 against 26, the same six survivors as release 1.0, run
so_eco_top_q). Slack, levels, DRC and LVS with the new partition GDS, gate-level simulation, equivalence and the RTL
check against the patched RTL, frozen and goals passed. Its figures equal release 1.0's top-38: setup +0.101 ns,
hold +0.097 ns, IR drop 0.32%, power 171.6 mW (0.002 mW more in the partitions' macros).

The project's own checks on the ECO's layouts (``make checks-own-eco1``) pass: scan shift through all eight chains
at both levels (417 and 418 flops in each partition, 1,892 to 1,897 at the top), the four-state check on the
patched RTL, flat timing of both levels in both modes at both corners with every partition port non-negative
(worst port +0.110 ns setup, +0.091 ns hold, as release 1.0), the routed-netlist workload with latency 13 over
3,456 REs and the reference loaded in the same cycles at all four partitions, IR drop and strap currents at both
levels, and the partition's utilization (62.15% on its basis, 66.24% finished). The clock arrivals equal release
1.0's (partition clock pins 1.33 to 1.37 ns, top registers 2.79 ns at the slow corner). ``make handoff`` built the
views of release 1.1 with all seven checks passing, the pin orders equal to release 1.0's among them.

CI from a fresh clone with an empty HOME (run ci5) passed 47 of 47 steps in 14.5 minutes, with the ECO stage at
full size (94 s), its equivalence check and the frozen and quick groups of both ECO configurations. At commit
afa12c3 (run ci6) it passed 47 of 47 in 18.5 minutes, and at c422f58 (run ci7) 47 of 47 in 17.7 minutes.

Clean checkout
--------------

``make signoff`` in a clean checkout of commit f9e8872 (run release4), with the locked limits beside it, rebuilt
release 1.0 with both DEFs of the same SHA-256 as the layouts of c468e58, made the ECO with a partition DEF of the
same SHA-256 as the one judged above (345411bf...), and gave in 47 minutes::

    SIGNOFF PASS mrc_part_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN mrc_top_eco1 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

with lock and record among the passed checks, every own check passing on the ECO's layouts with its bad input
failing as named, the strict antenna check without a marker at either level, and make's exit status 0. The sign-off
command's "Text file busy" of an earlier clean run of release 1.0 was not seen, neither there nor in the working
copy's runs, with the strict antenna check and both equivalence checks running beside the sign-off runs. ``make
handoff`` in the same checkout wrote 67 files with every check passing. The pin orders equal release 1.0's, and
the largest differences of the Liberty from flat timing on these layouts are those of the runs record "Strip
Liberty with the late derate" (+0.0123 ns at the strip's slow corner, rem_ready[12]). ``signoff run
signoff/mrc_part_eco1.toml --release`` there gave SIGNOFF PASS, 31 passed.

The kit's extra DRC rules at the top ran on their own on the strip of release 1.1 (run top-extra-3, a copy of
signoff/mrc_top_eco1.toml with ``extra_rules = true``, ``--only drc``) and passed in 56 minutes, the partitions being
black boxes passed by their own run. Not run on release 1.1: the top with --release, which cannot pass while its
mutants row is open.
