Release 2.4 join and tag repairs
================================

Release 2.4 repairs two faults of release 2.3's RTL. A remote counted for an armed join whose element at that join's
start of symbol 0 was misplaced, and whose partition did not track it, stopped the sector until it was disabled,
with the remote streams within the 128 elements of skew that the requirements allow. After a write that emptied
the sector while it read, the RE read with align_go in cycle 2 or 3 left with the tag of the RE before it. Each has
a bench case that fails on release 2.3's RTL and passes on release 2.4's. The repair adds one output and one input
to the partition, so both levels are laid out again; the strip's outline and its pin orders are release 2.3's. Every
figure of release 2.4 below is from run release24b unless it names another run.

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
release24        ``make signoff`` and ``make handoff`` in a clean checkout of 84a4338 beside the locked limits
ci22             CI from a fresh clone of 84a4338 with an empty HOME
cts24e           the partition's tree-building step alone, from flow24d's placed partition, in scratch
                 copies: six settings of the tree builder and nine places of the lane's clock gate
flow24e          ``make final-part abstract-part final-top`` in a scratch clone of acaf81b with the lane's
                 gate beside the clock pin, then ``signoff run --only slack`` of both levels,
                 ``make flat-timing`` and ``make clock-arrivals``
flow24f          the same build in the working copy on 8253ecd
rec24e-part      ``signoff run --record`` of the partition, whole, on flow24f
rec24e-top       ``signoff run --record`` of the top, whole, on flow24f, then the rest of make signoff's checks
release24b       ``make signoff`` and ``make handoff`` in a clean checkout of the release commit beside the
                 locked limits
ci24             CI from a fresh clone of the release commit with an empty HOME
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

The first layout of the repaired RTL (flow24d, signed off in run release24 at 84a4338) missed setup on the strip.
Its partition's clock tree came out deeper than release 2.3's: 9 to 11 levels against 6 to 7, and a latency of 1.61
to 1.75 ns against 1.30 to 1.44 ns at the tree builder, so its timing view's insertion delay at the slow corner grew
from 1.29 to 1.70 ns. The strip's tree balances its own registers against that, and on extracted wires they came
0.56 to 0.71 ns after the partitions' registers (``make clock-arrivals`` on flow24d: top mean 3.935 ns, partition
registers 3.222 to 3.372 ns), against 0.2 to 0.3 ns in earlier releases. In sign-off's paths the strip's port
reference register took the clock at 3.93 ns against 3.01 ns in release 2.3, while the partitions' clock pins took it
at 1.35 to 1.37 ns (early) against 1.44 to 1.51 ns. Paths from the top's registers into the partitions lost the
lead, and every path between the levels paid the clock derates on a longer part of the tree that launch and capture
do not share. rec24-top failed setup at the slow corner by 0.296 ns on 13 endpoints: rem_valid at the partitions'
pins (the budget keeps 0.3 ns of lead), align_go and align_join into u_part0, and cfg_valid to
u_cfg.response_data[10]. The tree's repair on extracted wires after routing tried 75 clock cells and took them back,
as they made the skew worse.

Two trials delayed the partitions' clock pins by buffers in the ECO round until their registers led the top's mean
by at most 0.25 ns (eco24a, four buffers a partition) or 0.45 ns (eco24b, one or two). They moved the misses to the
power sums from u_part0 (``u_part0/pwr_valid[0] to u_combine.power_sums[55]``): -0.474 ns on 69 endpoints and
-0.305 ns on 27. The two directions across the band leave no lead at which both meet, and the cfg_valid path does
not depend on it, so the trials were not kept; their scripts were not committed.

The partition's tree was then read stage by stage. Its deepest registers sit behind two gates, the lane's gate
(lane[0].u_gate, 1,704 registers behind it) and a bank's gate inside the lane. In release 2.3 the lane's gate hung
on the clock port's own net; in flow24d global placement had left it about 630 um from the clock pin (510 um in
release 2.3), and the tree builder fed it through two buffers from the pin, so that the gate's output took the clock
at 0.59 ns against 0.37 ns in release 2.3 (the slow corner, on wires estimated from placement), and balanced every
other branch of the tree to it. cts24e ran the tree-building step alone from flow24d's placed partition:

================================================= ================= ==================================
cts24e variant                                    levels            latency at the tree builder (ns)
================================================= ================= ==================================
flow24d's settings                                9 to 11           1.61 to 1.75
root buffer sg13g2_buf_16                         8 to 10           1.64 to 1.78
the same, cells up to 600 or 1200 um apart        8 to 10 or 9 to   1.59 to 1.78
                                                  10
cells up to 200 um apart                          18 to 22          1.85 to 1.95
cells up to 100 um apart                          21 to 28          2.12 to 2.21
skew limit 0.2 ns                                 9 to 11           1.61 to 1.75
lane's gate moved to (626, 60) or (626, 120) um,  7 to 10           1.26 to 1.40
60 or 120 um in from the clock pin
lane's gate at (600, 350) um                      10 to 13          1.48 to 1.58
lane's gate at (626, 20), (626, 200), (560, 250), 9 to 11           1.61 to 1.75
(700, 60) or (463, 348) um
all eleven gates on the port's net moved to       9 to 11           1.61 to 1.75
(626, 120) um
================================================= ================= ==================================

No setting of the tree builder helped, and moving the gate helped only at some places; where the tree did not
change, the builder kept flow24d's tree exactly. The flow now moves the clock gate on the port's net with the most registers
behind it to 120 um inside the core from the clock pin before the tree is built (flow/mrc_part/cts_pre.tcl,
8253ecd), where the port's net drives it directly (its output at 0.28 ns, estimated as above): 7 to 10 levels,
1.27 to 1.39 ns at the tree builder, and an insertion delay of 1.29 ns at the slow corner in the timing view (0.56
ns at the fast corner), as in release 2.3.
The strip's tree then takes its registers to 3.29 ns on average at the slow corner (``make clock-arrivals`` on
flow24e: partition registers 2.99 to 3.07 ns, 0.22 to 0.30 ns ahead of the top's mean). flow24e's sign-off slack
passed on both levels (strip functional setup +0.093 ns, partition +0.202 ns), and flat timing passed; flow24f, in
the working copy, gave the same DEFs (SHA-256 of the files: partition e0128a9d3b49, top 0d60aa064fb4).

The tree builder hangs the gate on the port's net at only some places, so a later change of placement can lose
this; no check of the flow guards it, and it is listed as open. The partition's global route now ends with 1,170 tracks of overflow (flow24d: 624,
release 2.3: 82), and its detailed router ends clean.

Sign-off
--------

release24b, ``make signoff`` then ``make handoff`` in a clean checkout of ebd338e beside the locked limits, built the
working copy's DEFs (partition e0128a9d3b49, top 0d60aa064fb4). The strip's PINS section equals release 2.3's
(SHA-256 of the section, d77023844b0a); the partition's is that of the first layout (95b369228536). ``make signoff``
took 60 minutes and ``make handoff`` one. Excerpts::

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    mrc_part mutants all: 86.667 % (at least 85), 26 of 30 caught; control: 95 %, 19 of 20 caught
    mrc_top mutants all: 80 % (at least 85), 24 of 30 caught; control: 90 %, 18 of 20 caught
    mrc_part setup/func/slow 0.20237 ns (u_align.stage_tag[2][0] to lane[0].u_lane.weight[1]), hold/shift/fast 0.055049 ns
    mrc_top setup/func/slow 0.093142 ns (u_combine.sum_i_q[5] to u_combine.low_i[34]), hold/func/fast 0.10263 ns
    mrc_top drc (extra rules, signoff-extra-top): PASS, 3 of 3 items passed, 1556 s
    flat timing: PASS
    scan enable timing: PASS
    manifest: 67 files, commit ebd338e785b0, tree clean, every check passed

Flat timing wrote 13,536 figures with no violation: worst setup +0.093 ns at u_part0/pwr_data[15] (slow), worst hold
at a port +0.109 ns at u_part0/rem_data[138] (fast). rem_valid has +0.529 ns flat at u_part0/rem_valid[2] and
+0.288 ns through the partition's timing view at sign-off, so the view is about 0.24 ns pessimistic there (in
release24, 0.58 ns); this was not investigated. scan_en from the strip's port reaches every scan enable with
+0.889 ns setup (slow) and +0.127 ns hold (fast) flat. IR drop is 0.184% in the partition, 0.365% in the top and
0.449% together. The largest difference of a hand-off Liberty port group from flat timing is +0.0099 ns
(refi_data[16] setup in mrc_part's slow view), against the limit of 0.02 ns. Every other own check passed and each
failing input failed as named. Power is 23.54 mW for the partition and 114.67 mW for the strip. The six survivors of
the top's mutants are those of release 2.3, and signoff/pending argues each. The partition's survivors are release
2.3's five (section Partition survivors of the runs record "Release 2.3 join repairs"), at lines moved by the
repair: survivor 16 is now at rtl/mrc_align.v:482 and survivor 28 at rtl/mrc_align_remote.v:145. ci24, CI from a
fresh clone of ebd338e with an empty HOME, passed 43 of 43 steps in 545 s.

The first layout, release24 at 84a4338 (partition DEF 03fec1767c79, top a9f5a27ccbed), gave SIGNOFF PASS for the
partition (setup +0.034 ns, 23.50 mW) and SIGNOFF FAIL for the strip (29 passed; failed: slack, setup -0.296 ns at
rem_valid[7] to u_part1/rem_valid[3], 13 of 4768 endpoints; open: mutants; 116.86 mW). Flat timing found three
setup misses at the slow corner, u_part0/align_go -0.292 ns, align_join -0.265 ns and align_arm -0.147 ns, so
``make handoff`` built no views, and ci22 at 84a4338 passed 42 of 43 steps, failing the flow's check of the top's
setup slack (``FAIL  mrc_top:setup_slack  -0.294``).
