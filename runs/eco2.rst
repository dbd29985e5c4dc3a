Release 1.2 power ECO
=====================

Release 1.1 listed a weakness that followed from the RTL and that no run checked: in a partition that keeps a joined
remote, the RB after a drop combines the dropped remote with weight 0, but if its weights were read before the drop,
the power that the partition sent for that RB still holds the dropped remote's weight power. The top then normalizes
the RB by a power that its combined sum does not contain, and every RE of the RB leaves with the wrong gain.

Showing it
----------

The weight store reads the weights of RB b+1, with the sum of their powers, when the combiner reads the first RE of
RB b, and sends the power on pwr_* at once; the top accumulates it for RB b+1. A drop during RB b clears the remote's
prefetched weights (release 1.1), so RB b+1 combines it with weight 0, while the power already sent keeps its weight
power. The bench could not see it: it left every RE from a drop to two RBs past its element unchecked.

*Konin-MRC interface*, section Joining the sector, now says exactly where a drop takes effect. A drop falls at the
RE that the combiner reads next after the remote delivers its misplaced element. In RB b, the RB over all carriers
that holds that RE, the REs after it that the remote no longer holds leave its element out and may keep its power;
the first RE of RB b+1 is the first RE whose sum and power both leave it out. The bench patch of release 1.2
(eco/bench2.patch) narrows the unchecked range of each drop to that RB, from 8 REs ahead of the drop's modelled RE to
the end of the RB that holds the RE 8 past it (the margin is the model's uncertainty about where the drop falls). The
drops of the leading remote's cases keep the rest of the symbol unchecked, as the section allows, and RB 0 of the
next symbol (see Findings). The REs after a drop are left untimed for 320 REs, for the hold below.

Two cases were added to the tags run, which stays within the bench's 12 runs:

* remote 10, which trails remote 8, is dropped nine REs before the end of RB 2 of symbol 4 of subframe 3, after the
  weights of RB 3 were read and their power sent; partition 2 keeps remotes 8, 9 and 11, and RBs 3 to 5 of that
  symbol are checked RE by RE;
* partition 3, which holds no reference remote of carriers 0 and 1, is emptied by the drops of remotes 13, 14 and
  15 (the last in reference symbol 3) and then by REMOTE_EN, which disables remote 12; remote 12 is enabled again
  and all four join at subframe 4.

On release 1.1's RTL with the bench of release 1.2 (``make eco2-bench-bad``), the tags run fails at the first RB after
a drop in subframe 0 (remote 7 in partition 1, the REs 24 to 47 of symbol 8)::

    tags             0.1 s  BENCH FAIL cycle 6252: element 600 (RE 1176, tag 20): expected Q 2867 I 2250, seen Q 2442 I 1917

The seen values are 0.85 of the expected ones, the gain of a power that holds one remote too many. With the error
limit lifted, the run fails in six RBs, each the RB after a drop: REs 1176, 2760, 2928, 6240, 6384 and 6696, the last
that of the new case (``BENCH FAIL cycle 31488: element 6120 (RE 6696, tag 10): expected Q -3284 I 2902, seen Q
-2943 I 2601``). The reset run fails the same way at RE 2136. So the reasoning held, and release 1.2 changes the RTL.

Cause and change
----------------

Only the partition knows the dropped remote's weights, and only the top can keep the combiner from starting the next
RB. A drop can come as late as the last RE of an RB, a few cycles before the top needs the next RB's power for its
table lookup, so the power cannot be taken back in time unless the reads stop. The change
(eco/mrc_power_fix.patch) is therefore in both levels:

* Partition, weight store: a sequencer waits until the lanes have been idle for 16 cycles, so that every RE read
  before the hold has passed the top's switch of gain, and until no weight read is pending. It then runs the power
  pipeline once for each carrier slot on the prefetched weights of the dropped remotes alone, giving d, negates the
  sum in the next cycle, and sends five packets on pwr_*: 2^26 - d, three times 2^26 - 1, and 3. The top's power
  accumulator is 28 bits wide, so the five add to 2^28 - d, which takes d away. The prefetched weights of the dropped
  remotes are cleared when the sequencer is done, no longer at the drop. The partition holds each dropped remote's
  bit of pcfg_misaligned high until then; that bit already went to the top for STATUS.
* Top, read issue: no align_go is issued while any of the sixteen pcfg_misaligned bits is high.

The partition's pins, and the top's use of pwr_*, are unchanged. The hold lasted 27 to 97 cycles in the bench's runs
(probe p_hold, the RTL of release 1.2 with a counter of consecutive cycles of the hold at the top; 46 to 97 in the
tags run, 13 holds; several drops close together add up), and
the REs behind it queue as behind a remote that left the sector, which *Konin-MRC interface*, section Latency, now
names. Without the top's hold (probe p_nohold, the RTL of release 1.2 with the hold taken out of the issue), the tags
run fails at RE 2760 and the reset run at RE 2136, both one RB after a drop, where the correction arrived after the
RB had started. With the patches, all 12 runs pass (``make eco2-bench``)::

    tags             0.8 s  BENCH PASS  FIGURE max_latency_cycles 13

The partition's netlist change
------------------------------

The patched RTL is synthesized as release 1.0's (21,650 cells as sign-off counts them, against 21,457).
scripts/eco_scan_netlist.py gives it release 1.1's scan chains: every register that is a scan register in release
1.1's final netlist takes the same cell, with its scan input from the register or delayed scan input that feeds it
there, and the stitching's own cells (scan input delay cells, lockup latches with their ties, scan output gates and
buffers) are copied. The 23 new registers go to the start of chain 0, which then holds 440 flops (417 before), the
other chains are unchanged, and synthesis' names of the form _N_ become eco2_N, so that no new cell takes the name
of one that went. Release 1.1's final database then takes on that netlist (flow/mrc_part/eco2.tcl, with the hook of
tools/): 274 cells come and 44 go, and the pins of 424 nets change. The registers all pair by name, and none changes
its cell. The new cells are placed with every cell of release 1.1 locked (21.6 um of displacement at most), the
changed nets are routed incrementally with no router violation and no antenna violation, and fill is placed again.
Release 1.0's timing rounds then ran. Before the fanout repair of the next section, the slow round read -0.643 ns
before repair (pwr_data, whose adder now feeds a three-way choice) and +0.051 ns after it; with it, the slow round
read +0.056 ns before and after, and the fast round +0.103 ns of hold, with no change in either.

The strip's netlist change
--------------------------

flow/mrc_top/eco2.tcl finds the read issue by query: the net of align_go's D input, followed back through buffers
and pairs of inverters to the a21oi that computes it. Its B1 input alone sets the issue low, and its path had 0.395
ns of slack in release 1.1, against 0.149 ns through its A inputs. A nor4 (sg13g2_nor4_2) stands beside each
partition's four pcfg_misaligned pins, with a diode at each input, as at the strip's other loads that a partition
output drives; its output goes to the centre through sg13g2_buf_8 cells at most 600 um apart, the first beside it, to
a nand4, and an or2 adds the nand4's output to the a21oi's B1. A first version put the gate after the a21oi's
output (-0.257 ns after the timing round, since the issue path through the A inputs had only 0.149 ns), and a second
left the nor4_1 to drive 514 um to its first buffer (-3.223 ns before repair). The version kept, on the partition's
final views, read +0.038 ns before the slow round and +0.119 ns after it in the clean checkout (+0.113 ns in the
working copy, whose routing differed), and +0.097 ns of hold at the fast corner. The routing and antenna steps are
those of the partition's change.

Fanout and clock of the new logic
---------------------------------

Synthesis leaves fanout to the layout, and the first sign-off of the partition (run eco2-part-1) failed its
electrical check on 27 pins over the cells' fanout limit of 8, among them u_wstore.term_valid, which now drives 32
pins, and two of the clock tree's leaf buffers, to which the netlist change had added new registers. The edit stage
therefore runs repair_design on the placement's estimate of the wires, with the cells of release 1.1 kept from it
(dont_touch while it runs): it found 23 fanout violations and one slew violation and put in 57 buffers in 38 nets.
The new registers on a leaf that then drives more than 8 pins are taken in order of x, in groups of at most 8, and
each group gets a new leaf buffer of the same cell, driven by the nearest parent of leaves with fewer than 8 loads:
three leaf buffers for 20 registers, 35 to 101 um from their parents. The tree's other cells stay. A first version
took the nearest leaf with room instead, which lay 356 to 761 um away and ran out before the last registers.

Equivalence
-----------

The partition's final netlist is proved equal to the patched RTL (``make eco2-equiv-part``, exit 0, scan held off);
release 1.1's final netlist is found different from it (``make eco2-equiv-bad``). The strip's final netlist is proved
equal to the patched RTL with the partition as a box compared at its pins (``make eco2-equiv-top``, exit 0), and
release 1.1's strip is found different from it (``make eco2-equiv-top-bad``).

Size of the change and the goals
--------------------------------

The goals were set from the edit stages' own reports and the timing rounds, before the sign-off runs that judged
them. Partition: the netlist change brings 274 cells and takes 44, and changes the pins of 424 nets; the fanout
repair adds 57 buffers in 38 nets and the clock three leaf buffers; the timing rounds may add a few cells, and
legalization may move a cell beside a new one; the router draws neighbours again. Strip: 18 cells (four nor4, twelve
buffers, a nand4 and an or2; the diodes are not counted), none removed, cells resized by the timing round, one of
which may move when legalized, the sixteen pcfg_misaligned nets routed again along the strip with the nets of the
change, and the neighbours that the router draws again.

============== ===== ============================= ===== ==============================
figure         goal  partition (frozen check)      goal  strip (frozen check)
============== ===== ============================= ===== ==============================
cells_added    350   334                           24    18
cells_removed  44    44                            0     0
cells_resized        0                                   4
cells_moved    3     3                             1     1 (rebuffer7219)
nets_rerouted  700   653                           260   196
============== ===== ============================= ===== ==============================

The frozen tables keep ports, pins, pin order, outline, clock tree and placement, with these exceptions, named in
each configuration with their reason: the partition's 23 new registers and its three new leaf buffers join its
clock tree, its 44 replaced cells go, and three of its cells (_34135_, _34172_ and load_slew8159) moved by one or
two sites, 0.48 to 0.96 um, when the ECO's stages legalized the cells beside them; in the strip, rebuffer7219, which
the timing round resized, moved by 4.32 um. Release 1.0's timing rounds do not lock the other cells, as the ECO's
edit stages do.

Sign-off
--------

The full sign-off of each level's configuration of release 1.2 ran on the layouts of a clean checkout of commit
f482876 (run release5), the partition first, since the strip's levels and LVS checks read its run. The figures
were recorded with --record in the working copy, whose partition layout has the same DEF (SHA-256 7666e2be...).

=================================== ============================= =============================
figure                              release 1.1 (eco1-part)       release 1.2 (eco2-part)
=================================== ============================= =============================
verdict                             SIGNOFF PASS, 31 checks       SIGNOFF PASS, 31 checks
setup, func slow (ns)               +0.057                        +0.057
hold, func fast (ns)                +0.104                        +0.105
hold, shift fast (ns)               +0.045                        +0.045
cells as synthesized                21,457                        21,650
placed cells                        27,185                        27,475
wire length (um)                    1,399,202                     1,429,764
IR drop                             0.046%                        0.046%
power on the workload (mW)          36.42                         36.71
mutants, all and control            26 of 30, 20 of 20            26 of 30, 20 of 20
=================================== ============================= =============================

=================================== ============================= =============================
figure                              release 1.1 (eco1-top)        release 1.2 (eco2-top)
=================================== ============================= =============================
verdict                             SIGNOFF OPEN, 31 checks,      SIGNOFF OPEN, 31 checks,
                                    mutants open                  mutants open
setup, func slow (ns)               +0.101                        +0.119
hold, func fast (ns)                +0.097                        +0.097
cells as synthesized                15,937                        15,320
placed cells                        24,290                        24,324
IR drop                             0.32%                         0.32%
power on the workload (mW)          171.6                         172.8
mutants, all and control            24 of 30, 18 of 20            24 of 30, 18 of 20
=================================== ============================= =============================

The strip's open item is its mutation score, with the same six survivors as releases 1.0 and 1.1 (run
top_eco2_quick; signoff/pending, row mrc_top_eco2:mutants:all). The partition's equivalence and RTL checks, and the
strip's, compare with the patched RTL and its synthesis. The strip's synthesized netlist is the patched top
synthesized on the partition's views of release 1.2.

The project's own checks on the ECOs' layouts pass (``make checks-own-eco2``, run release5): scan shift through all
eight chains at both levels (440 flops in chain 0 of each partition and 1,985 in the top's chain 0, the other chains
as in release 1.1), the four-state check on the patched RTL, flat timing of both levels in both modes at both
corners with every partition port non-negative (worst port +0.123 ns setup, u_part3/align_active, and +0.090 ns
hold, u_part0/rem_data[123]), the routed-netlist workload with latency 13 over 3,456 REs and the reference loaded in
the same cycles at all four partitions, IR drop and strap currents at both levels (0.094% and 0.359% together on
VDD and VSS), and the partition's utilization (62.30% on its basis, 66.54% finished). The strict antenna check finds
no marker at either level. ``make handoff`` in the same checkout wrote 67 files with every check passing, the pin
orders equal to release 1.0's, and the Liberty of both levels within 0.0052 ns of flat timing at most
(mrc_part_fast, refi_data[23] setup).

Clean checkouts and CI
----------------------

``make signoff`` in a clean checkout of commit f482876 with the locked limits beside it (run release5) rebuilt
release 1.0 and release 1.1 with their DEFs' SHA-256 unchanged (partition 345411bf... for release 1.1, strip
e7156ed3...), and made the ECOs of release 1.2 (partition 7666e2be..., strip b3b2c99b...). Its strip sign-off run
was stopped in its first minute by a kill meant for a run of the working copy, so make ended with status 2 and the
own checks' IR check of the strip, which reads that run's IR results, failed for want of them. The strip's
sign-off was run again in that checkout with the same command (SIGNOFF OPEN, 31 passed, open: mutants), and ``make
checks-own-eco2`` there then passed. A second clean checkout, of commit ae4702c, whose RTL, flow and
configurations are those of f482876 (run release6), ran ``make signoff`` in full in 53 minutes with make's exit
status 0, the same DEFs at every level, and::

    SIGNOFF PASS mrc_part_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN mrc_top_eco2 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

with every own check passing and its bad input failing, the strict antenna check without a marker at either level,
and both levels' equivalence checks and their bad inputs as above. ``make handoff`` there wrote 67 files with every
check passing (the largest Liberty difference from flat timing +0.0124 ns, strip slow, rem_ready[12]), and
``signoff run signoff/mrc_part_eco2.toml --release`` there gave SIGNOFF PASS, 31 passed, in 14 minutes.

The working copy's strip had been edited on the partition's views of an earlier version of its ECO, since the
edit stage did not count the views among its inputs, and its routing differed from the clean checkouts'. With the
views counted (commit da5f7b9) the working copy's strip was made again and equals them (b3b2c99b...). The strip's
synthesis had the same fault and was made again with the same netlist as theirs (commit 32a1539). Neither changes
what a clean checkout builds.

CI from a fresh clone of f482876 with an empty HOME (run ci8) passed 53 of 53 steps in 24.6 minutes, beside run
release5 on the same machine. It runs the ECO of release 1.2 at full size (343 s), both of its equivalence checks,
its frozen checks and the quick groups of its configurations; those of release 1.1 are left out for time. At commit
764833f, with the two make-dependency fixes, CI (run ci9) passed 53 of 53 steps in 29.9 minutes, close to its 30.

Findings
--------

* After a misplaced start of symbol in a partition's leading remote, RB 0 of the next symbol is combined with the
  weights of another RB too, since the partition's RB count is off until the next start of symbol and its prefetch
  for RB 0 was made by that count. Narrowed to the end of the symbol, the tags run fails on release 1.1's RTL at RE
  720, the first RE of the next symbol (``expected Q -1893 I -2534, seen Q -1804 I -2416``). *Konin-MRC interface*
  said that only the REs up to the end of that symbol may use other RBs' weights; it now says RB 0 of the next symbol
  too. The RTL is not changed for it.
* A disable does not take its remote's weight power back: an RB whose weights were read before the disable keeps it,
  which is RB 0 of the next symbol when the disable is written in the last RB of a symbol. *Konin-MRC interface* now
  says so. No run writes a disable in the last two RBs of a symbol, so this follows from the RTL alone.
* The strip's mutation check drew the same 30 mutants, and the bench of release 1.2 at first let one more survive
  (23 of 30): the catching term of remote 3 of partition 0 stuck at 0. In the remotes run the drops of remotes 1, 8
  and 12 before the join of remotes 3 and 4 now hold the combiner, so the sector was still behind when remote 3
  trailed into the join and no longer waited for it. The drops are now made early in symbol 8, so the sector catches
  up first; with that mutant put in by hand (probe p_m29), the remotes run fails at the join (``latency of RE 2016 is
  15 edges with its lane free, expected 13``), and passes without it.

The kit's extra DRC rules, which the top's configuration leaves out as a release does above 10,000 cells, passed on
the strip of release 1.2 in a run of their own (top-extra-5, 51 minutes, on release5's layout; runs record "Full
sign-off runs").

Not run
-------

* A disable in the last RB of a symbol, as above.
* The strip with --release, which cannot pass while its mutants row is open.
