Release 2.4 join and tag repairs
================================

Release 2.4 repairs two faults of release 2.3's RTL. A remote counted for an armed join whose element at that join's
start of symbol 0 was misplaced, and whose partition did not track it, stopped the sector until it was disabled,
with the remote streams within the 128 elements of skew that the requirements allow. After a write that emptied
the sector while it read, the RE read with align_go in cycle 2 or 3 left with the tag of the RE before it. Each has
a bench case that fails on release 2.3's RTL and passes on release 2.4's. The repair adds one output and one input
to the partition, so both levels are laid out again; the strip's outline and its pin orders are release 2.3's. Every
figure of release 2.4 below is from run release24 unless it names another run.

Runs
----

================ ==========================================================================================
run              what was run
================ ==========================================================================================
bench23b         ``sh tb/run.sh`` on release 2.3's RTL (f71835c) in a scratch worktree, with release 2.4's
                 bench and cases
bench24          the same on release 2.4's RTL
seeds24a         ``RUNS="alone empty passed" sh scripts/bench_seeds.sh`` (seeds 1 to 200) on 89f51fc
seeds24b         the same on e8cdbc8, whose alignment RTL is release 2.4's
review24         the first form of the repair (89f51fc) given with *Konin-MRC requirements*, the plan and
                 *Konin-MRC interface* to a reviewer who had no part in it
probe41          case empty with a monitor bound into mrc_top, printing the cycles of align_go from the data
                 word of each REMOTE_EN write
probe42          864 scratch disables of one remote, with a monitor bound into mrc_top, on release 2.4's RTL
probe43          48 scratch runs of one join, on 89f51fc and on release 2.4's alignment RTL, timing the wait
flow24a          ``make final-part abstract-part final-top`` on 89f51fc, with release 2.3's flow
flow24b          the same on e8cdbc8
so24b-part       ``signoff run`` of the partition, whole, on flow24b
flow24c          the same build on cb4416b
rec24-part       ``signoff run --record`` of the partition, whole, on flow24c
rec24-top-a      ``signoff run --record`` of the top, whole, on flow24c
rtlcheck         ``signoff run signoff/mrc_top.toml --only rtl`` on the RTL of b602ae6
flow24d          ``make final-top`` on b602ae6 (the partition unchanged from flow24c)
rec24-top        ``signoff run --record`` of the top, whole, on flow24d, then the rest of make signoff's checks
eco24a, eco24b   flow24d's top with a trial clock ECO, each followed by ``signoff run --only slack``
release24        ``make signoff`` and ``make handoff`` in a clean checkout of the release commit beside the
                 locked limits
ci22             CI from a fresh clone of the release commit with an empty HOME
================ ==========================================================================================

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - item
     - rule and fault
     - cause and mend
     - test, and its first failure on release 2.3 (bench23b)
   * - 1
     - Joining the sector: a remote that has passed a start of symbol 0 and keeps no element is not waited
       for. Remote 15, enabled before the read that armed a join and trailing remote 12 by three elements,
       delivered the join's start of symbol 0 with symbol 6, and later with sos clear; remote 5, dropped at the
       first RE of symbol 13 while the join was armed, then delivered its start of symbol 0 with symbol 6.
       Every joined remote filled its 130 places and the sector stopped.
     - mrc_align_remote marked a remote as having passed the start of symbol 0 only through mismatch, which
       mrc_align computes for an indexed element, and an untracked remote is never indexed. The streams are
       within 128 elements of each other, so once a remote has delivered the RE 129 after the armed join's start
       of symbol 0, every remote has delivered that start of symbol 0. A partition now raises align_passed there,
       the top returns align_past to all four, and each partition marks its enabled remotes that are not joined
       and keep no element.
     - case passed (run tags): ``stalled since cycle 6580: 720 of 4752 elements, 0 of 5 responses``; case
       alone (run capacity), remote 15 the only enabled remote of partition 3: ``stalled since cycle 6712: 720
       of 2736 elements, 0 of 3 responses``
   * - 2
     - Joining the sector, a write that empties the sector: the RE read with align_go in cycle 2 or 3 is sent
       with its own tag and value 0. With two carriers it left with the tag of the RE before it.
     - No partition reads that RE, so no psum is valid, and mrc_combine took the tag, first and commit flags of
       partition 3's stale psum. The top now carries each read's tag and commit along its read line, and an RE
       without a valid psum takes them from there. It opens an RB where it has sos or follows the twelfth RE of
       its carrier's RB, counted in mrc_combine per carrier, and is then not sent.
     - case empty (run carriers): ``cycle 5004: element 368 (RE 2592): tag expected 50, seen 19 (data
       1900000000)``

bench24 passes all twelve runs. In case empty the optional entries of the expected list stand for the REs after
each write that empties the sector: those output must come in order with their own tags. probe41 saw the four
writes of case empty each read one RE with align_go in cycle 2 or 3 (cycles 3, 2, 3 and 2). The two in the middle of
RB 1 of symbol 6 sent RE 904 and RE 2920 as ``1800000000``; the two at the first RE of RB 2 sent nothing. seeds24a
and seeds24b passed alone, empty and passed at all 200 seeds.

Review of the first form
------------------------

The first form (89f51fc) raised align_passed at the RE 128 after the start of symbol 0, marked only the remotes of
that partition, and let the top stop waiting for align_ready once any partition showed align_passed. review24 gave
R1 to R3 of *Konin-MRC design review*, section Faults of release 2.3: no margin at exactly 128 elements of skew, a
partition with no joined remote left its remote unmarked into the join, and a partition whose joined remote was the
slowest waited on it. Release 2.4 raises align_passed at the RE 129 and returns the verdict to every partition on
align_past, with no bypass in the top. probe43 timed the wait in R3's case, one carrier, remote 8 joined and 120 to
127 elements behind remote 0, remote 9 of the same partition armed with sos clear at the join's start of symbol 0:

===================================== ============================= =============================
figure (8 variants, 3 seeds each)     89f51fc                       release 2.4's alignment
===================================== ============================= =============================
join read after remote 0's RE S0+129  when the front of remote 8's  8 cycles, in all 24 runs
                                      partition reaches it
rem_ready[0] low before the join      36 to 198 cycles; 519 to 548  7 cycles
                                      where remotes 10 and 11
                                      trail remote 8 closely
===================================== ============================= =============================

Document corrections
--------------------

*Konin-MRC interface*, section Joining the sector, now gives the verdict at the RE 129 REs after the armed join's
start of symbol 0 from a remote of any partition, the skew as accepted elements, and the wait's effect on rem_ready.
Credits, Latency, Remote streams, the port table and the table row of a write that empties the sector follow it.
probe42 measured the next align_go after a disable of one joined remote, counted from the data word of the write:

============ ====================== ====================== ===========================
remote       RE read in cycle 2     RE read in cycle 3     pcfg_misaligned high
============ ====================== ====================== ===========================
alone        46 (17 runs), 47 (80)  47 (21), 48 (83)       cycles 3 to 44, 45 or 46
shared       51 (88)                52 (104)               cycles 3 to 49 or 50
============ ====================== ====================== ===========================

"Alone" is the only joined remote of its partition, "shared" a remote whose partition has other joined remotes.
The remote (0, 5 or 13), one or two carriers and held or flowing streams made no difference. The interface now
gives cycle 47 or 48 for the lone remote beside cycle 52.

Layout
------

The new ports change the partition's pins: 255 on its south edge, 574.32 to 696.72 um from its west side (the pin
script's log of flow24c). flow24b's partition failed sign-off (so24b-part): its structure check found align_past
unread, and the gate-level runs of capacity:alone and tags:passed stalled. The remotes' passed input named
align_past's register before its declaration, which Verilator resolved and synthesis took as an implicit net. The
declaration now comes first (cb4416b), and rec24-part passed. rec24-top-a then failed the rtl check: 70 registers
downstream of the new RB counters had next states that differed between the two front ends, since the counters
were a memory indexed by a carrier register whose upper bit, loaded with 0, is free in the proof. The counters are
now a vector written per carrier and the carrier is masked where it is read (b602ae6); rtlcheck passed.

The partition's clock tree came out deeper than release 2.3's: 9 to 11 levels against 6 to 7, and a latency of 1.61
to 1.75 ns against 1.30 to 1.44 ns at the tree builder, so its timing view's insertion delay at the slow corner grew
from 1.29 to 1.70 ns. The strip's tree delays its own registers to match, and on extracted wires the top's
registers then came 0.56 to 0.71 ns after the partitions' (``make clock-arrivals`` on flow24d: top mean 3.935 ns,
partition registers 3.222 to 3.372 ns), against 0.2 to 0.3 ns in earlier releases. Paths from the top's clock into
the partitions lost that lead and paths out of them gained it. rec24-top failed setup at the slow corner by 0.296 ns
on 13 endpoints: rem_valid at the partitions' pins (the budget keeps 0.3 ns of lead), align_go and align_join into
u_part0, and cfg_valid to u_cfg.response_data[10]. The tree's repair on extracted wires after routing tried 75 clock
cells and took them back, as they made the skew worse.

Two trials delayed the partitions' clock pins by buffers in the ECO round until their registers led the top's mean
by at most 0.25 ns (eco24a, four buffers a partition) or 0.45 ns (eco24b, one or two). They moved the misses to the
power sums from u_part0 (``u_part0/pwr_valid[0] to u_combine.power_sums[55]``): -0.474 ns on 69 endpoints and
-0.305 ns on 27. The two directions across the band leave no lead at which both meet, and the cfg_valid path does
not depend on it, so the trials were not kept, and release 2.4's strip is flow24d's. Closing it needs the
partition's tree back near release 2.3's insertion delay, or a register on the power partials in the band.

Sign-off
--------

release24, ``make signoff`` then ``make handoff`` in a clean checkout of 84a4338 beside the locked limits, built the
working copy's DEFs (partition 03fec1767c79, top a9f5a27ccbed). The strip's PINS section equals release 2.3's
(SHA-256 of the section, d77023844b0a); the partition's is new (95b369228536). Excerpts of its sign-off::

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL mrc_top (not signed off): 29 passed; failed: slack; open: mutants; not applicable: frozen, rebuilt, faults
    mrc_part mutants all: 86.667 % (at least 85), 26 of 30 caught; control: 95 %, 19 of 20 caught
    mrc_top mutants all: 80 % (at least 85), 24 of 30 caught; control: 90 %, 18 of 20 caught
    mrc_part setup/func/slow 0.033777 ns (u_align.element_1[3] to lane[0].u_lane.product_ii[26]), hold/shift/fast 0.056943 ns
    mrc_top fail setup/func/slow_1p08V_125C: -0.29638 ns, rem_valid[7] to u_part1/rem_valid[3]; 13 of 4768 endpoints miss, by 2.538 ns in all
    mrc_top hold/func/fast 0.10502 ns
    mrc_top drc (extra rules, signoff-extra-top): PASS, 3 of 3 items passed, 1704 s
    flat timing: FAIL, 0 input faults, 3 slack misses (u_part0/align_go -0.2920 ns, align_join -0.2652, align_arm -0.1473)

Flat timing of both routed netlists misses only at those three ports; rem_valid, which misses through the
partition's timing view at -0.296 ns, has +0.283 ns flat at u_part1/rem_valid[3], so the view is pessimistic there
by about 0.58 ns. ``make handoff`` stops at the same flat timing and builds no views. Every other own check passed
and each failing input failed as named.
Power is 23.50 mW for the partition and 116.86 mW for the strip. The six survivors of the top's mutants are those
of release 2.3, and signoff/pending argues each. The partition's survivors are release 2.3's five (section Partition
survivors of the runs record "Release 2.3 join repairs"), at lines moved by the repair: survivor 16 is now at
rtl/mrc_align.v:482 and survivor 28 at rtl/mrc_align_remote.v:145. ci22, CI from a fresh clone of 84a4338 with an empty HOME, passed 42 of 43 steps in 754 s; the failing step is
the flow's check of the top's setup slack (``FAIL  mrc_top:setup_slack  -0.294``), which is listed open, not waived.
