Release 2.2 functional repairs
==============================

Release 2.2 repairs ten faults of release 2.1's RTL at the ports of *Konin-MRC interface* and one more that testing
of the repairs found, adds a bench case or a directed unit bench for each that fails on release 2.1's RTL and passes
on release 2.2's, and lays both levels out again from the repaired RTL. Outlines, pin positions and pin orders are
release 2.1's. Release 2.2 is commit d5f7a14; every figure of it below is from run release22 unless it names another
run.

Runs
----

================ ==========================================================================================
run              what was run
================ ==========================================================================================
bench21          ``sh tb/run.sh`` and the cases and unit benches below, built on release 2.1's RTL (6269d33)
                 in scratch copies of the tree
bench22          the same on release 2.2's RTL
seeds21          ``RUNS="tags skew" sh scripts/bench_seeds.sh`` (the bench's own seeds 1 to 200) on release
                 2.1's RTL, with the bench before and after its mend for drops behind a backlog
seeds22          the same on release 2.2's RTL and bench
flow22a to -i    the working copy's ``make final-part abstract-part final-top`` on the repaired RTL as it
                 grew, and with each flow fix below
top22-b to -d    the top alone on flow22h's partition: placement density 0.45 (b), a placement region for
                 the combiner's output datapath (c), and the combined-sum registers placed by the floorplan (d)
q22-part/-top    ``signoff run --only slack,electrical`` on the working copy's layouts
rec22-part/-top  ``signoff run --record --only`` of size, placement, bench, exceptions, constrained, slack,
                 power, routing and electrical on the layouts of flow22i, the partition first
full22-part      the partition's whole sign-off on the same layout, in the working copy
rec22-top-power  ``signoff run --record --only power`` of the top beside full22-part
mut22-top        ``signoff run --only mutants,coverage`` of the top on release 2.2's RTL and bench
mut22b-top       ``signoff run --only mutants`` of the top with the bench case rounding (baf3a61)
three22          26 scratch cases outside the repository, three remotes of one partition dropped within a few
                 REs of each other in every partition, one and two carriers, at LTE and full rate, on release
                 2.2's RTL
release22        ``make signoff`` and ``make handoff`` in a clean checkout of d5f7a14 beside the locked limits
ci17             CI from a fresh clone of d5f7a14 with an empty HOME
ci18             the same at a32d5c5, with the flow checks' constraints read on the parasitics
ci19             the same at d3c0bcb, after the documents and the bench case lastdrop
================ ==========================================================================================

Repairs
-------

Each row names the rule of *Konin-MRC interface* that release 2.1 broke, the cause, the mend and the test. The
tests' first failing lines on release 2.1 are from bench21, and every test passes in bench22.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - item
     - rule and fault
     - cause and mend
     - test, and its first failure on release 2.1
   * - 1
     - Joining the sector: remotes enabled into an empty sector were joined a subframe apart.
     - With no remote joined the join is armed at once, and each armed remote kept its own next start of symbol 0. A
       remote that delivered a start of symbol 0 without keeping it now sits out (register missed in
       mrc_align_remote, cleared at a start of symbol 4 or later) and joins at the next armed join.
     - case straddle (run remotes): ``response 0: expected 3900000001, seen 3900000011``
   * - 2
     - Joining the sector: a remote enabled while a join was armed, after it delivered that join's start of symbol
       0, stopped the sector.
     - Keeping followed the arm whatever the time of the enable. Register eligible holds the enable as it was when
       the arm rose, so a later enable sits out.
     - case late (run remotes): ``latency of RE 1008 is 4004 edges, above 17``
   * - 3
     - Joining the sector: a remote dropped while a join was armed lost the join's start of symbol 0 and held the
       join.
     - Keeping required that the remote was not still read for the REs it holds ahead. That condition moved from the
       keep to the offset of early elements.
     - case rejoin (run remotes): ``latency of RE 1281 is 621 edges, above 17``
   * - 4
     - Combining: take-backs of two partitions a few cycles apart added one partition's power packets to another
       carrier.
     - The top added the packets of all partitions in a cycle to the carrier of the lowest one. Each carrier's
       packets are now gated by their carrier and summed before the register.
     - case power (run disabled): RE 768 ``expected Q 1234 I -5759, seen Q 88 I -410``
   * - 5
     - Joining the sector: a take-back that started right after a read took the power from the wrong RB.
     - The quiet count restarted one cycle after a read, so a pass could start beside an align_go, before the RE's
       prefetch. It now restarts from the read itself, and no pass starts in a read cycle. Drops take the same path.
     - unit bench tb_takeback, LANES = 1 and 2: ``prefetch granted 21 cycles after its request``; case takeback (run
       config): RE 660 ``expected Q -4670 I 1441, seen Q -5142 I 1586``
   * - 6
     - Combining: the first RB after the whole sector was disabled was sent with value 0.
     - The valid flag of a carrier was set by any packet and cleared only when its RB opened. Each partition now has
       its own flag, cleared while it has no joined remote, and a take-back carries whether a remote that stays has
       a valid weight.
     - cases power and weightless (run disabled): RE 10656 ``seen 40 (data 4000000000)``, RE 2592 ``seen 04 (data
       0400000000)``
   * - 7
     - Remote streams: with LANES = 2 the RE after a committing start of symbol took the old carrier order.
     - The tags took the successor carrier from the working copy, loaded two edges after the committing align_go.
       With LANES = 2 the new order now reaches the alignment unit in the cycle of that align_go. LANES = 1 is
       unchanged.
     - unit bench tb_lanes, LANES = 2: ``align_head 0b, read_carrier 3, expected tag 09``
   * - 8
     - Reset: a reset during a RECIP write could write an entry that nobody wrote.
     - The tables' select, write and address followed lookup_valid, which reset cleared between edges. It now takes
       its reset at the clock edge.
     - unit bench tb_recip_reset: ``table 0 write enabled or moved between edges (address b2 to 56)``
   * - 9
     - Configuration stream: cfg_ready was low for 5 or 6 cycles while a RECIP access waited.
     - Take-back packets kept the tables busy. A carrier is now looked up once its power stands still, and no table
       is looked up in two successive cycles, so cfg_ready is low for at most 2 cycles.
     - the bench's limit of 2 cycles, case power: ``cfg_ready low for 3 cycles with no read outstanding``
   * - 10
     - Channel estimation: a skipped estimate was written when the next RB of the same carrier brought the
       reference.
     - The missing-reference flag of a carrier slot was restarted by the next RB's first RE before the RB's write or
       skip was decided. It is now latched with the RB's last RE.
     - case reference (run config): RE 1428 ``expected Q -1980 I -2844, seen Q 0 I 0``; the mid-RB case of tb_lanes

Item 4 also reported three remotes of one partition dropped within two REs of each other with a wrong power for the
next RB. Drops 1, 3 and 5 REs apart in partitions 1 and 2 gave the right power on release 2.1's RTL, so that case
was not reproduced and its cause is not known. On release 2.2's RTL, 406 triples of drops in one partition (run
three22: every partition, CARRIER 0x0601 and 0x0603, LTE and full rate, drops on one RE and 1 or 2 REs apart, at an
RB's first, second, middle and last RE) gave the right power for the next RB in every valid case; two cases failed
where all remotes stood at their 130-element limit, so the dropping element came first and dropped the leader, as
the interface allows, and the model had expected the trailer. One partition's passes run one after another and the
reads are held meanwhile, so no other packet meets them in the top, and item 4's cause does not apply to it.

The stated rules that the repairs change are in *Konin-MRC interface*: which remotes a join takes and that a remote
enabled after the read that armed a join joins at the next one (Joining the sector), the length of a hold for one
remote (27 to 48 cycles of pcfg_misaligned with LANES = 1 and 51 to 72 with LANES = 2, Joining the sector), at most
2 cycles of cfg_ready low while a RECIP access waits (Configuration stream), when an RB is sent (Combining), and the
cycle at which LANES = 2 takes a new CARRIER (Latency). No expected value of an existing case changed.

Found on the way
----------------

One more fault of the take-back of weight power was found on release 2.2's RTL while it was being tested, and is
repaired in it in two steps.

* A disable or drop that leaves a partition with no joined remote, taking effect at an RE that opens an RB, made the
  partition read nothing at that RE, so it made no prefetch of the next RB, and its take-back then subtracted the
  previous RB's power, which the top had already dropped, from the next RB. The tags run at bench seeds 151 and
  183 normalized carrier 0's RB 2 of symbol 11 with about half its power (RE 9696 ``expected Q -1680 I -2312, seen
  Q -3325 I -4576``). An RE that opens an RB of a carrier slot and that the partition does not take now clears the
  slot's prefetched weights (77e5089).
* With the sector idle, the pass of such a partition started in the cycle after the disable, before that clear,
  since the weight store's quiet count restarted only on the partition's own reads. It now restarts on every
  align_go (bd45a26). Case opener (run reset) fails on 2.1's RTL and with the clear alone (RE 768 ``expected Q 4087
  I -1862, seen Q 4410 I -2009``), and passes on release 2.2's.

Bench
-----

Sign-off's bench runs at most twelve runs, so a run may go on with further cases, each loaded after a reset of its
own (``+test=remotes +then=straddle,late,rejoin``), and the latency figure is the run's largest over its cases. The
directed unit benches run by ``make unit``, in the own checks and in CI. Four of them did not build or failed on
release 2.1's tree, since they predated the clock gates and the take-back of weight power: their build lists gained
the clock-gate wrapper, tb_drop's read control honours the hold, and tb_part models the take-back packets.

The tags and skew runs failed at 40 and 23 of the bench's seeds 1 to 200 (``+seed=N``, which seeds every process
of the bench) on release 2.1's RTL (seeds21). Every failure was the bench's: the case generator places a drop or a
disable at the slowest remote's position, but after a hold the reads can stay hundreds of REs behind, so the drop
falls earlier, as section Joining the sector allows, or REs queue behind the backlog beyond the generator's untimed
range.

============================================ ========== ========== ==============================================
signature (first failing check and its RE)   tags       skew       cause
============================================ ========== ========== ==============================================
value from RE 840, 2496, 2904, 1152, 6672    26 of 200             drop fell early behind a backlog
or 6456 (RB of carriers 0 and 1 or 1 only)
latency above bound from RE 1486, 3239 or    12 of 200  23 of 200  REs queued behind a backlog beyond the
5522 (tags) and 4390 (skew)                                        untimed range
============================================ ========== ========== ==============================================

The bench now leaves the REs read after such a drop or disable unchecked until the case's own unchecked range, and
counts an RE loaded at most 4 edges after a queued or untimed predecessor as queued rather than late. At the cases'
own seeds this leaves 2 of tags' 9,504 REs unchecked; over the 200 seeds, 7 REs a seed on average and 52 at most.
With that mend seeds21 gave 0 of 200 failures in both runs. On release 2.2 (seeds22) the tags run failed at seeds
151 and 183 with one signature, a value from RE 9696 of carrier 0, which was a fault of the RTL, section Found on
the way. After its repair both runs pass at all 200 seeds.

Layout
------

Both levels were built again from the repaired RTL with release 2.1's flow, which needed five fixes:

* The partition's macro clock buffers are fed two tree levels above their nearest register's leaf. In flow22a one
  fed from a tree buffer of strength 1 over a long wire clocked an alignment buffer 0.5 ns late (setup -0.06 ns
  in the partition, and -0.43 ns at the top through the partition's view). A tree buffer of strength 1 or 2 is now
  passed over (flow22c).
* The partition's ECO moved the scan output gates on scan_en's port net behind its input buffer and stopped when it
  found no such buffer. In flow22a the port drove two buffers and no gate, so it now stops only where a gate hangs
  on the port net.
* With two registered pair sums for each carrier, the band's global route did not close (flow22c and -d: first
  routes 48,214 tracks over, and 716 to 796 nets across the centre against 654 tracks). Each carrier's four
  packets are now summed before the register and only the sum is registered, and the first routes came to 36,619
  tracks over, fewer than release 2.1's 40,435 (flow22e).
* The ECO rounds read the constraints before the parasitics, so the port budgets took another reference register
  than sign-off does, and sign-off read the top's cfg_data[1] path at -0.042 ns (q22-top on flow22e) where the
  ECO had read +0.14 ns. The rounds now read the constraints again on the extracted wires (flow22f).
* With the partition of the two later repairs the top's global route failed again (flow22g) or left 2,014 tracks of
  overflow to the detailed router, after which scan_en reached u_part3 5.3 ns late and a cfg_data path missed by
  0.21 ns (flow22h). The placer had put the registers of the combined sum's I half east of the centre (x 2935 to
  3039 um) and its Q half west (x 1418 to 1609 um), where release 2.1 had both west (x 883 to 1921 um), so the 33-bit
  buses to and from the gain products crossed the centre cut twice: 721 nets crossed it against 654 tracks. A lower
  placement density (top22-b) routed with 0.18 ns of setup lost, and an inclusive placement region (top22-c) held
  116 of its 491 registers and raised the first routes' overflow to 95,556 tracks. The floorplan now places the 66
  combined-sum registers in four rows from x 1560 um (top22-d, then flow22i). The global route then ends with 3
  tracks of overflow, as release 2.1's did, its repairs leave 23 to 93 tracks to the detailed router (release 2.1:
  3 to 16), and sign-off's slack, electrical and routing checks pass. At placement 552 nets have pins on both
  sides of the centre, against 538 in release 2.1.

The outlines and pins did not move: the DIEAREA lines and the PINS sections of both DEFs equal release 2.1's, by the
SHA-256 of each PINS section as ``awk '/^PINS /,/^END PINS/'`` cuts it (partition 1e6e09de274c, strip
d77023844b0a).

Sign-off's figures of the two layouts, release 2.1's from run release21c and release 2.2's from full22-part and
rec22-top on the working copy's DEFs (partition f2c06783303e, top 01cd66e670e0), which release22 built again:

=============================== ==================== ====================
figure                          release 2.1          release 2.2
=============================== ==================== ====================
partition cells, synthesized    21,959               21,783
partition cell area (um2)       447,132              447,669
partition setup, func slow      +0.158 ns            +0.151 ns
partition hold, func fast       +0.102 ns            +0.109 ns
partition hold, shift fast      +0.053 ns            +0.017 ns
partition power, workload       23.25 mW             23.44 mW
top cells, synthesized          14,087               14,964
top cell area (um2)             305,287              348,878
top hold, worst                 +0.101 ns            +0.087 ns
strip power, workload           112.81 mW            114.44 mW
top wire length (um)            2,304,500            2,413,100
=============================== ==================== ====================

The top's cell area grows by 43,591 um2 (14%) and its synthesized netlist by 877 cells. The growth was not split
by unit. The partition's hold in scan shift is the smallest timing margin of the release.

Sign-off
--------

release22, a clean checkout of d5f7a14 beside the locked limits, built the partition f2c06783303e and the top
01cd66e670e0, the working copy's DEFs, and gave::

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The top's mutants check is open on its pending row::

    OPEN  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Its run of the kit's extra rules on the strip (target signoff-extra-top) gave drc PASS, 3 of 3 items, in 1,172 s,
with each partition a black box passed by its own run. ``make signoff`` took 51 minutes and ``make handoff`` one
more, and both passed: every own check passed and each failing input failed as named.

================================ ===========================================================================
figure                           release22
================================ ===========================================================================
setup, func slow                 partition +0.151 ns, top +0.011 ns
hold, func slow and fast         partition +0.211 / +0.109 ns, top +0.335 / +0.087 ns
setup and hold, shift            partition +1.566 / +0.017 ns (fast), top 0.000 (the lockup latches borrow)
                                 / +0.087 ns
scan_en to a scan enable         partition +8.511 / +0.140 ns, top +2.953 / +0.238 ns, flat +1.137 ns
                                 (u_part3/lane[0].u_lane.bank[1].weights[49], slow) / +0.063 ns
                                 (u_combine.low_q[37], fast)
partition ports, flat            13,472 figures, worst setup +0.078 ns (u_part0/align_arm), worst hold +0.092
                                 ns (u_part0/rem_data[118], fast), 0.000 ns at clk, scan_en and scan_out in
                                 shift
static IR drop                   partition 0.058%, top 0.409%, together 0.446%
power, workload                  partition 23.44 mW, strip 114.44 mW
coverage                         partition 100% / 98.99%, top 100% / 99.13% (lines / branches)
mutants                          partition 26 of 30 and 19 of 20, top 23 of 30 and 18 of 20
routed-netlist simulation        latency 13 over 3,456 REs; 576 reference loads at each partition, in the
                                 same cycles
hand-off models against flat     largest +0.0102 ns (mrc_top slow, rem_ready[9] max), limit 0.02 ns
================================ ===========================================================================

ci17, CI from a fresh clone of d5f7a14 with an empty HOME, passed 42 of 43 steps in 528 s. The flow's own check of
the top's setup read -0.039 ns, where sign-off's slack check passes: like the ECO rounds before flow22f, it read the
constraints before the parasitics and so took another reference register for the port budgets. It now reads them
again on the parasitics and reads 0.000 ns, the lockup latches' borrow (a32d5c5), and ci18 passed 43 of 43 steps in
543 s at a32d5c5, and ci19 43 of 43 in 502 s at d3c0bcb.

After the release
-----------------

Two bench cases follow the release and change no RTL. rounding (run wide, baf3a61) makes two of partition 3's
estimates exactly 0x0fff after the shift, so that their weights saturate to 0x7ff, and catches mutant 29 of the
top's mutants group, which gives 24 of 30 with it (mut22b-top). The group's mutant 9, commit_land stuck at 1 in
mrc_part_cfg, is equivalent at the ports: the top loads pcfg_carrier_en only on the edge that raises align_commit,
so the landing register never changes on an edge that leaves commit_land low. lastdrop (run credit, 89322ed) drops
the last joined remote of partition 1 at the first RE of carrier 0's RB 2, by a start of symbol that its partition's
other remote, disabled meanwhile, delivered first without sos. It fails on 7c1b774's RTL (RE 792 ``expected Q 3701
I 8914, seen Q 4419 I 10641``) and passes with the weight store's clear (77e5089) alone and on release 2.2.

Open
----

* the top's mutation score: 23 of 30 against 26 in release 2.2, and 18 of 20 in control. The bench case rounding,
  added after the release (baf3a61), catches one more, 24 of 30 (run mut22b-top). Sign-off does not try the
  survivors for equivalence, since the output FIFO's entry array is a cell its prover cannot model; signoff/pending
  argues each of the six left to change no port;
* with remotes joined, a CARRIER write that disables every carrier is never committed, so the lane's own gate stays
  open (P3, a change of function);
* bench weaknesses: the REs read after a drop or disable behind a backlog are left unchecked (2 of tags' 9,504 at
  the cases' own seeds, 7 a seed on average and 52 at most over 200 seeds); the bench draws its traffic from the
  simulator's random generator, so two simulators draw different traffic from one case; the cases takeback, opener
  and lastdrop place their disable or drop by the bench's fixed release timing, which no port shows, so a change of
  two cycles in the pipeline would leave them passing without reaching their path; three remotes of one partition
  dropped within two REs of each other, reported with a wrong power for the next RB, was not reproduced on release
  2.2 in 406 such triples (run three22), and was not tried again on release 2.1; the case generator places a drop at
  its element's index less the remote's lead, so after an earlier hold a drop can fall in the RB before the one a
  case means to check, and that RB then goes unchecked; the unit bench tb_part expects pwr_wvalid high on every
  take-back, so only the case weightless checks one without;
* the older bench gaps: the worst hold of about 420 cycles after drops, an enable written again before the power is
  taken back and a disable in the first cycle after reset are derived and not run; a misplaced start of symbol
  before the sector's first join stops the sector for about a subframe, and the rejected remote joins with the REs
  of that later subframe, as *Konin-MRC interface*, section Joining the sector, states; in the carriers run, REs
  behind a disable's hold are left untimed;
* layout margins: the top's global route ends with 3 tracks of overflow, as in release 2.1, but the repairs after it
  leave 23 to 93 tracks to the detailed router, where release 2.1 left 3 to 16; at placement 552 nets have pins on
  both sides of the band's centre, against 538 in release 2.1 and the router's 654 tracks; the partition's hold in
  scan shift is +0.017 ns at the fast corner;
* LANES = 2 is not laid out, so the path of its repair from pcfg_carrier_en to align_head is not timed;
* the clock, scan-chain and flat-timing figures of *Konin-MRC integration notes* are release 2.0's where they name
  no run of release 2.2;
* release 1.0 was not rebuilt for the pin-order comparison, which rests on release20's.


