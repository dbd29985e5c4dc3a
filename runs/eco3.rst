Release 1.3 disable ECO
=======================

Release 1.2 listed a weakness that followed from the RTL: a remote disabled by REMOTE_EN left the combined sum at
once, but its weight power was not taken back. The RB whose weights were read before the disable kept that power and
left with the wrong gain, which is RB 0 of the next symbol when the disable is written in the last RB of a symbol.
Release 1.3 takes a disabled remote out exactly as a drop does. This record covers the bench, the RTL change, the
hold at the skew limit, and the layout ECO on release 1.2's final databases with its sign-off.

Bench
-----

The bench patch of release 1.3 (eco/bench3.patch, on top of release 1.2's patches) narrows the unchecked range of
every disable to the RB in which the disable takes effect, from 8 REs ahead of the write's guard window to the end
of the RB that holds the window's end, and leaves the REs after it untimed for 640 REs for the hold. The tags run now
carries all of subframe 4 and these disables there, each in a partition that keeps other joined remotes unless
stated:

* remote 9 in the last RB of symbol 6, so RB 0 of symbol 7 is checked;
* remote 6 in RB 2 of symbol 8, after the weights of RB 3 were read and their power sent;
* remote 0, the reference remote of carrier 0, in RB 1 of symbol 9, ahead of reference symbol 10;
* remotes 12 to 15 by one write, which empties partition 3;
* a JOINED and a STATUS read after them, where no disabled remote may show REMOTE_MISALIGNED.

The skew run keeps remote 0 128 elements ahead of remote 15. Its disable of remote 4 now holds the combiner, and
remotes 9, 10 and 11 are disabled by three writes 30 cycles apart, so that each pass of partition 2 follows the
last. Across both holds the run checks that rem_ready of remote 0 does fall, and everywhere else that it stays high
where only the two-cycle rule and the pacing apply. In the carriers run the remotes send in bursts at the
combiner's own rate, so the REs behind the hold of its disable stay queued to the end of the run, and they are left
untimed there (their values are still checked).

On release 1.2's RTL with this bench (run bench3-bad), the tags run fails at the first RE of symbol 7, the RB after
the disable in the last RB of symbol 6::

    tags             0.5 s  BENCH FAIL cycle 42668: element 8496 (RE 9072, tag 5c): expected Q 3518 I -3014, seen Q 3325 I -2849

The seen values are 0.945 of the expected ones, the gain of a power that still holds remote 9. The skew run fails
there too, since release 1.2 does not hold the combiner on a disable (``rem_ready never fell for remotes 0001``).
On release 1.3's RTL (run bench3) all 12 runs pass::

    tags             0.9 s  BENCH PASS  FIGURE max_latency_cycles 13
    skew             0.5 s  BENCH PASS  FIGURE max_latency_cycles 13

Both runs applied release 1.1's and 1.2's patches and then release 1.3's to a copy of the sources, generated the
cases there and ran tb/run.sh, as the make targets of release 1.2 do.

Cause and change
----------------

The partition already takes a dropped remote's power back while the top holds the reads (release 1.2). The change
(eco/mrc_disable_fix.patch) reuses that sequence:

* Partition, weight store: a remote whose enable falls while it is joined joins the pending set of the correction,
  and its bit of pcfg_misaligned is held from that cycle until the correction is done. A remote enabled again before
  then keeps its prefetched weights until the correction has read them.
* Top, STATUS: REMOTE_MISALIGNED of remote r is set by pcfg_misaligned only while REMOTE_EN enables remote r, so the
  hold of a disable sets no status bit.

Without the second part, every disable of a joined remote would have set REMOTE_MISALIGNED, so the strip changes too.
The partition gains a few gates and no register. *Konin-MRC interface*, section Joining the sector, now gives the RE
at which a disable takes effect, the outcome of each case that can meet a disable, and the hold's length.

Hold at the skew limit
----------------------

A probe of the bench (run p3_hold, the bench of release 1.3 with counters of the cycles in which the top's hold is
high and in which remote 0 has an element but rem_ready is low) gave these figures:

============================================ ============ =========================
event                                        hold         remote 0 rem_ready low
============================================ ============ =========================
one disable (skew run, remote 4)             46 cycles    38 cycles
three disables 30 cycles apart (remotes 9    96 cycles    90 cycles
to 11, one partition)
holds of the tags run, 18 in all             46 to 97     not measured
============================================ ============ =========================

The first pass of a partition takes 46 to 48 cycles from the event, and each further pass in the same partition
about 25 more. One partition can so hold the combiner for about 121 cycles, when its four remotes leave one after
another. Partitions correct in parallel, so a hold grows beyond that only when events in other partitions fall
just before it would end, by about 25 cycles each, to about 420 cycles for all 16 remotes at the worst spacing.
This bound follows from the sequence's steps and was not run.

At the LTE rate of two carriers each remote delivers 0.22 elements per cycle, so a remote that leads by 128
elements reaches 130 unread elements about 8 cycles into a hold, and its rem_ready stays low for the rest of it.
The FFT block keeps its element under the valid/ready rules, so nothing is lost. Every RE of both holds was checked
against the model, and the remotes disabled in the skew run joined again at subframe 2 as the model predicts, so no
join was missed. The interface now says that rem_ready can fall during a hold.

Sign-off's source groups
------------------------

Sign-off's design, bench, coverage and mutants groups ran on the patched sources of release 1.3 at both levels (run
quick3), with the configurations of release 1.2 pointed at a patched copy of the sources, since the configurations
of release 1.3 are not written yet:

=========== ===================== ======================= ================================================
level       bench and coverage    mutants, all / control  survivors
=========== ===================== ======================= ================================================
partition   pass                  26 of 30 / pass         four, as releases 1.1 and 1.2 list them
strip       pass                  24 of 30 / 18 of 20     the six of releases 1.0 to 1.2, and no new one
=========== ===================== ======================= ================================================

The draw does not reach the changed lines, so the change brings no new survivor, and the strip's mutants row stays
open on the same six (signoff/pending, row mrc_top_eco3:mutants:all, gives why no specified input shows them). The
full sign-off runs below drew the same mutants with the configurations of release 1.3 and gave the same scores.

Layout ECO
----------

``make eco3`` works on release 1.2's final databases, which it copies to build/eco3/start/ and checks against the
SHA-256 of the DEFs that clean checkouts of release 1.2 built (``make check-eco3-start``; release 1.1's partition put
in their place fails it, ``make check-eco3-start-bad``). The figures below are of the working copy at commit
8104b45 (run eco3), and the clean checkouts of the release built the same DEFs (see Clean checkouts and CI).

Partition (flow/mrc_part/eco3.tcl). The patched RTL is synthesized as before (21,744 cells against release 1.2's
21,650) and given release 1.2's scan chains (scripts/eco_scan_netlist.py). The routed partition takes on the new
netlist where it differs: 4 inputs of registers get another signal, 21 gates of the new netlist come and 19 inputs
of gates move, and the nets that it keeps are proved equal to the new netlist's (1,918 nets, none left undecided).
In all 29 cells come and 4 go, and 61 nets have other pins. The four that go are release 1.2's a21oi gates that
cleared each remote's prefetched weights (eco2_26802, eco2_26953, eco2_27109, eco2_27198), since that clear now
also waits for the correction of a disabled remote. No register comes, so the clock tree is as in release 1.2. The
new cells are legalized with every cell of release 1.2 locked, their fanout is repaired (5 buffers in 5 nets), the
changed nets are routed again, and the antenna check finds no violation in its first round.

Release 1.0's timing rounds then run on sign-off's extraction. The slow round read -0.866 ns before repair on 19
endpoints, all in the prefetched weights of local remote 3 (u_wstore.next[*][3][*]/D), whose enable now passes the
correction's hold; upsizing 7 cells took it to +0.056 ns. The fast round found no hold miss (+0.103 ns). One of the
upsized cells, the inverter _28555_, moved by one site (0.48 um) when it was legalized.

Strip (flow/mrc_top/eco3.tcl). STATUS REMOTE_MISALIGNED of remote r is loaded from pcfg_misaligned through an a21o
or a nand2b in front of its register. For each of the 16 remotes the script follows that gate's input back through
buffers and inverters to the partition's pin, checks from each cell's sense that a high bit sets the status, and
puts an sg13g2_and2_1 of that input and the remote's REMOTE_EN register in front of the input. Where the input is
the partition's output net itself (remotes 9, 10 and 11), a diode stands beside the new gate, as at the strip's
other such loads. 16 gates and 3 diodes came, none went, no cell of release 1.2 moved, and 63 um of wire was drawn
on the 16 new nets. The router and the antenna check found no violation. The timing rounds left the strip at
+0.107 ns of setup and +0.097 ns of hold and changed no cell.

Equivalence
-----------

The partition's final netlist is proved equal to the patched RTL (``make eco3-equiv-part``, exit 0, scan held off),
and release 1.2's final netlist is found different from it (``make eco3-equiv-bad``, NOT-EQUIVALENT). The strip's
final netlist is proved equal to the patched RTL with the partition as a box compared at its pins (``make
eco3-equiv-top``, exit 0), and release 1.2's strip is found different from it (``make eco3-equiv-top-bad``,
NOT-EQUIVALENT).

Size of the change and the goals
--------------------------------

The goals were set from the edit stages' reports and the timing rounds before the sign-off runs that judged them.
Partition: 29 cells of the netlist change and 5 repair buffers, 4 cells removed, 61 nets with other pins, 7 cells
upsized of which one moved, and neighbours that the router draws again. Strip: 16 gates (the diodes are not
counted), none removed, none resized or moved, the 48 nets that the change touches, and neighbours that the router
draws again.

============== ===== ============================= ===== ==============================
figure         goal  partition (frozen check)      goal  strip (frozen check)
============== ===== ============================= ===== ==============================
cells_added    40    34                            20    16
cells_removed  4     4                             0     0
cells_resized        7                                   0
cells_moved    1     1 (_28555_)                   0     0
nets_rerouted  120   91                            80    60
============== ===== ============================= ===== ==============================

The frozen tables keep ports, pins, pin order, outline, clock tree and placement. The partition's lists the four
removed gates and the moved inverter, with their reason; the strip's lists nothing.

Sign-off
--------

The full sign-off of each level's configuration of release 1.3 ran with --record on the working copy's layouts
(runs so_part3 and so_top3), the partition first, since the strip's levels and LVS checks read its run, and wrote
runs/signoff.csv. The clean checkout of the release ran them again against those figures, with the record check
passing (run release8, see Clean checkouts and CI).

=================================== ============================= =============================
figure                              release 1.2 (eco2-part)       release 1.3 (eco3-part)
=================================== ============================= =============================
verdict                             SIGNOFF PASS, 31 checks       SIGNOFF PASS, 31 checks
                                                                  (release8)
setup, func slow (ns)               +0.057                        +0.055
hold, func fast (ns)                +0.105                        +0.105
hold, shift fast (ns)               +0.045                        +0.045
cells as synthesized                21,650                        21,744
placed cells                        27,475                        27,505
wire length (um)                    1,429,764                     1,432,758
IR drop                             0.046%                        0.046%
power on the workload (mW)          36.71                         36.72
mutants, all and control            26 of 30, 20 of 20            26 of 30, 20 of 20
=================================== ============================= =============================

=================================== ============================= =============================
figure                              release 1.2 (eco2-top)        release 1.3 (eco3-top)
=================================== ============================= =============================
verdict                             SIGNOFF OPEN, 31 checks,      SIGNOFF OPEN, 31 checks,
                                    mutants open                  mutants open (release8)
setup, func slow (ns)               +0.119                        +0.108
hold, func fast (ns)                +0.097                        +0.097
cells as synthesized                15,320                        15,293
placed cells                        24,324                        24,343
IR drop                             0.32%                         0.32%
power on the workload (mW)          172.8                         172.8
mutants, all and control            24 of 30, 18 of 20            24 of 30, 18 of 20
=================================== ============================= =============================

The partition's worst setup path is now one of the change's, u_wstore.fix_active to u_wstore.next[1][3][22], at
+0.055 ns. The strip's is u_part3/align_active to the credit register u_align_ctrl.credit[0][7], at +0.108 ns,
against +0.119 ns in release 1.2 on the same cells and the same path. The path's wires are those of release 1.2,
and the partition's arc to align_active is 0.001 ns later; extraction gives the path's nets of _14919_ and
rebuffer2755 2 to 3 fF more, beside wires that the change drew in the band, and the arrival is 0.014 ns later. The strip's synthesized netlist is the patched top synthesized on the partition's views of release 1.3.

The kit's extra DRC rules, which a release leaves out above 10,000 cells, ran on the strip of release 1.3 in a run
of their own (a copy of signoff/mrc_top_eco3.toml with ``extra_rules = true``, ``--only drc``; runs record "Full
sign-off runs"). The first run (top-extra-6) ended in ERROR after 137 minutes, when the kernel ended one deck's
KLayout for want of memory while three other runs shared the machine; run again alone with six cores
(top-extra-6b), drc passed, 3 of 3 items, in 24 minutes.

Own checks and hand-off
-----------------------

The project's own checks on the layouts of release 1.3 pass (``make checks-own-eco3``, working copy, run checks3,
and again in run release8):
scan shift through all eight chains at both levels (chain lengths as in release 1.2, 440 flops in chain 0 of each
partition and 1,985 in the top's chain 0), the four-state check on the patched RTL, flat timing of both levels in
both modes at both corners with every partition port non-negative (worst port +0.118 ns setup,
u_part3/align_active, and +0.090 ns hold, u_part0/rem_data[123]; 1,937 of 13,472 figures below their budget), the
routed-netlist workload with latency 13 over 3,456 REs, IR drop and strap currents at both levels (0.094% and
0.359% together on VDD and VSS), and the partition's utilization (62.44% on its basis, 66.56% finished). The strict
antenna check finds no marker at either level (run antenna-3). The clock arrivals (``make clock-arrivals-eco3``)
equal release 1.2's to 0.01 ns: the partitions' latest registers stand 0.07 to 0.10 ns before the top's mean at the
slow corner.

Clean checkouts and CI
----------------------

``make signoff`` in a clean checkout of commit e4362cf (run release7) rebuilt releases 1.0, 1.1 and 1.2 with their
DEFs' SHA-256 unchanged (release 1.2's partition 7666e2be..., strip b3b2c99b..., which ``make check-eco3-start``
confirms), and made the ECO of release 1.3 with the same DEFs as the working copy (partition 8cb39109..., strip
31324ace...). That checkout stood where the locked limits are not beside it, so sign-off's lock check had nothing to
judge (not applicable); it took 31.9 minutes and ended with make's exit status 0. A second clean checkout of the
same commit beside the locked limits (run release8) ran ``make signoff`` in full in 31.7 minutes with make's exit
status 0, the same DEFs at every level, and::

    SIGNOFF PASS mrc_part_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN mrc_top_eco3 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

with every own check passing and its bad input failing, the strict antenna check without a marker at either level,
both levels' equivalence checks and their bad inputs as above, and the start check and its bad input. ``make
handoff`` there wrote 67 files with every check passing, the pin orders equal to release 1.0's, and the largest
Liberty difference from flat timing +0.0123 ns (strip slow, rem_ready[12]; +0.0086 ns for the partition).
``signoff run signoff/mrc_part_eco3.toml --release`` there gave SIGNOFF PASS, 31 passed, in 5.3 minutes.

CI from a fresh clone of commit 94642ab with an empty HOME (run ci10) passed 48 of 48 steps in 13.3 minutes, beside
the working copy's full sign-off runs. It carries the base flow at full size, the ECOs of releases 1.1 and 1.2 as
the start of release 1.3 (82 s and 154 s), release 1.3's ECO (146 s), its two equivalence checks, its frozen checks
and the quick groups of its configurations; the quick groups of releases 1.0 to 1.2 and the equivalence and frozen
checks of releases 1.1 and 1.2 are left to their make targets. CI's five fewer steps than release 1.2's are those.
Commit e4362cf adds only the recorded figures to 94642ab, which CI does not read. CI from a fresh clone of commit
bb22f2e, the release with its documents, passed 48 of 48 steps in 12.7 minutes with an empty HOME (run ci11).

Release 1.2 stays runnable: ``make signoff-1.2`` in the working copy at commit b044cc5 (run signoff12) rebuilt
nothing and gave release 1.2's verdicts again on its layouts, SIGNOFF PASS for mrc_part_eco2 and SIGNOFF OPEN for
mrc_top_eco2 on its mutants row alone, 31 checks passed each, in 20.4 minutes.

Not run
-------

* An enable written again before the power is taken back, and a disable in the first cycle after reset. Their
  outcomes in the interface follow from the RTL alone.
* The worst-case hold of about 420 cycles across all four partitions.
* A disable in the project's own routed-netlist simulation, which runs the workload alone. The final netlists are
  proved equal to the patched RTL (section Equivalence), on which the bench runs every disable above.
