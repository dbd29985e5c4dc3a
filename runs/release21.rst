Release 2.1 tape-out readiness
==============================

Release 2.1 keeps release 2.0's RTL, bench, outlines, pin positions and pin orders. It times scan_en in scan shift
at both levels, judges both levels with the kit's extra DRC rules, writes the strip's hand-off timing models from
flat timing, and corrects *Konin-MRC interface*, section Latency. The layouts change in their ECO rounds alone: the
top's repairs scan_en's net and the hold into the partitions, and the partition's moves the loads of scan_en's port
net behind its input buffer. Release 2.1 is commit 268ff02; every figure of it below is from run release21c unless
it names another run.

Runs
----

================ ==========================================================================================
run              what was run
================ ==========================================================================================
scan-enable-20   ``make scan-enable`` on release 2.0's layouts, rebuilt at fd844f9 with the DEFs of run
                 release20 (partition 0bdda9eafa1f, top c3e61c34fba0)
scan21-a         the top's flow with scan_en's setup repaired in the flow's own constraints from the
                 floorplan on (21ed3e2), and the partition of release 2.0
scan21-b         scan21-a with hold into the partitions repaired with 0.13 ns more uncertainty in the ECO
scan21-c         scan21-b with the ECO's hold repair kept to buffers
scan21           the flow of 0f58959: release 2.0's flow up to routing, and scan_en's setup and the hold
                 into the partitions repaired in the ECO rounds (top DEF 8dc24ff164db)
scan21-port      scan21 with scan_en's port net of the partition mended in its ECO round, both levels
                 built again
liberty-20       ``make handoff`` on release 2.0's layouts with the strip's models from a flat session
liberty21        the same on scan21's layouts
mut21-top        ``signoff run --only mutants`` of the top at fd844f9, whose RTL and bench are release 2.1's
mut13-top        the same at a5b0978, release 1.3's RTL before the clock gates
top-extra-8      sign-off's drc check with the kit's extra rules on release 2.0's strip
top-extra-9      the same on scan21's strip
lat-probe        a latency monitor bound to the bench, outside the repository, over all twelve runs and
                 three added cases at four simulator seeds, on the RTL
release21        ``make signoff`` and ``make handoff`` in a clean checkout of 4b05069 beside the locked limits
ci14             CI from a fresh clone with an empty HOME
rec21-part/-top  ``signoff run --record --only`` of size, placement, bench, exceptions, constrained, slack,
                 power, routing and electrical on scan21-port's layouts (partition b4a67ac018ff, top
                 9be53ac77b0e)
top-extra-10     the kit's extra rules on the working copy's strip of release 2.1 without the partition's
                 run, ended after 6 minutes
part-decks-21    ``signoff run --only drc,lvs`` of the partition of release 2.1 (b4a67ac018ff) in the
                 working copy; a partition run includes the kit's extra rules
top-extra-11     sign-off's drc check with the kit's extra rules on release 2.1's strip (9be53ac77b0e),
                 beside part-decks-21
part-decks-20    the same as part-decks-21 on release 2.0's partition (0bdda9eafa1f), rebuilt at fd844f9
top-extra-12     the same as top-extra-11 on release 2.0's strip (c3e61c34fba0), rebuilt at fd844f9, beside
                 part-decks-20
release21b       ``make signoff`` and ``make handoff`` in a clean checkout of e54763d beside the locked
                 limits
rec21-top-power  ``signoff run --record --only power`` of the top in release21b's checkout, beside the
                 partition's full run
ci15             CI from a fresh clone of 268ff02 with an empty HOME
ci16             the same at 57fff17, after the documents of release 2.1
release21c       ``make signoff``, which now includes the kit's extra rules on the strip, and ``make
                 handoff`` in a clean checkout of 268ff02 beside the locked limits
================ ==========================================================================================

Scan enable in shift
--------------------

Release 2.0 held scan_en at 1 by case analysis in the shift mode, so no path from it was timed. The shift mode now
times scan_en as an input with the shift budget, 7.2 ns at the partition's pins and 5.0 ns at the strip's port, and
sign-off's slack check of each level covers its paths. ``make scan-enable`` names the worst setup and hold from
scan_en to the scan flip-flops' scan enables (SCE), to the clock gates' test enables (SCE of sg13g2_slgcp_1) and to
the other loads, at each level and in flat timing across both, and fails on a negative figure or on a load that is
not timed. It fails as it should on release 2.0's strip (scan-enable-20)::

    FAIL top slow other setup -1.1411 ns at u_part3/scan_en
    FAIL flat slow flops setup -0.8394 ns at u_part3/lane[0].u_lane.psum_q[15]$_DFFE_PP_/SCE
    FAIL flat slow gates setup -0.4956 ns at u_part3/lane[0].u_lane.bank[0].u_current_gate.u_cell/SCE

and on its two failing inputs, the partition's shift mode with scan_en held at 1 (no path) and with scan_en's
input delay at 20 ns (setup -4.2003 ns at lane[0].u_lane.psum_q[15] SCE).

The partition met the new constraints with its release 2.0 layout, since its flow times scan_en at the functional
period with an input budget of 1.35 ns. The top's flow declared scan_en's setup a false path, and the repairs for
slew and hold had strung the net along the band through 31 cells, all but one of drive 1 or 2, so that scan_en
reached u_part3's pin 11.9 ns after the port.

Repairing scan_en's setup in the top's flow constraints (scan21-a) gave the net a trunk of sg13g2_inv_8, but it
also placed and built the clock tree anew. u_part0's clock pin then arrived 0.44 ns later at the fast corner than in
release 2.0, and flat timing failed hold on 37 rem_data bits into u_part0, by up to -0.0224 ns, where sign-off's
view-based check read +0.100 ns. The partition's timing views read hold at the inputs that land in registers at its
pins 0.11 to 0.12 ns better than flat timing does, and setup at the fast corner 0.14 ns worse; at every other input
the two agree within 0.007 ns:

============================ ================== ==================
inputs of each instance      hold, view - flat  setup, view - flat
============================ ================== ==================
rem_data, rem_valid          +0.107 to +0.124   -0.137 to -0.140
scan_in                      +0.108 to +0.129   n/r
every other input            -0.002 to -0.007   -0.003 to +0.003
============================ ================== ==================

Repairing that hold in the ECO with 0.13 ns more uncertainty at the partitions' clock pins (scan21-b) put a
sg13g2_dlygate4sd3_1 on rem_data[115], whose 0.25 ns at the fast corner are 0.65 ns at the slow one, where setup
then failed by -0.239 ns. The ECO's hold round sees only the fast corner. With buffers alone (scan21-c)
setup still failed by -0.078 ns on rem_data[118], behind four buffers.

The flow of scan21 therefore keeps release 2.0's flow up to routing, whose routed database is the same file as
release 2.0's, and makes both repairs in the ECO rounds. Their constraints free scan_en as the flow does, time its
setup against the shift budget over three functional periods (19.53 ns, inside the 20 ns shift period that
sign-off times it at), leave out the paths from scan_en through the partitions' gated scan outputs into the lockup
latches, and put 0.13 ns more hold uncertainty at the partitions' clock pins. The slow round upsized 20 cells of
scan_en's net, and the fast round added 200 buffers for hold. Sign-off's shift mode times the paths that the ECO's
constraints relax, with no exception.

Worst slack from scan_en in scan shift, ns, on release 2.1's layouts (``make scan-enable`` in run release21c). On
scan21's layouts, before the top was built again on the partition's port-net fix, the worst flat figures were setup
+1.025 ns at u_part3/lane[0].u_lane.psum_q[15] and hold +0.117 ns at u_combine.low_i[41]:

======= ======= ============================ ============================ ==================================
level   corner  scan enables (setup / hold)  test enables (setup / hold)  worst of all loads (setup / hold)
======= ======= ============================ ============================ ==================================
part    slow    +8.642 / +0.553              +8.906 / +1.458              +3.776 / +0.509 (scan_out)
part    fast    +11.025 / +0.205             +11.126 / +0.570             +4.816 / +0.156 (scan_out)
top     slow    +2.412 / +0.702              +5.372 / +4.565              0.000 (lockup latch) / +0.632
top     fast    +9.992 / +0.195              +11.160 / +1.615             +1.352 / +0.150
flat    slow    +2.122 / +0.351              +2.385 / +2.393              0.000 (lockup latch) / +0.351
flat    fast    +9.937 / +0.048              +10.039 / +0.956             +1.514 / +0.048
======= ======= ============================ ============================ ==================================

The worst setup to a scan enable is lane[0].u_lane.psum_q[15] in the partition, u_cfg.out_scale[0] in the top and
u_part2/lane[0].u_lane.psum_q[15] in flat timing; the worst hold is lane[0].u_lane.bank[0].buffer[2][12] in the
partition and u_combine.low_i[33] in the top and in flat timing, all at the flip-flops' SCE pins. The 0.000 ns
figures are lockup latches, which borrow. The strip's loads are 15,247 scan flip-flops and 87 clock gates (3,363 and
18 in each partition, 1,795 and 15 in the top).

Once scan_en is timed in shift, sign-off's electrical check of the partition sees its port net (release21 at
4b05069)::

    FAIL  electrical   18 of 19 items passed
          port_buffers 1 ports meet logic with no buffer or pad between: scan_en

The scan stitch joins the scan output gates scan_out_gate_0 to scan_out_gate_2 to scan_en's port net, ahead of its
input buffer, and in release 2.0 the check passed over that net because scan_en was constant in both modes. The
partition's first ECO round now moves every load of that net that is not a buffer behind the input buffer
(input4362, sg13g2_buf_8) and routes both nets again. Everything else of the partition's layout stays, but its
timing views change, so the top was built again on them (run scan21-port).

Against release 2.0 the top's sign-off figures hardly move (scan21, ``--only slack,power``): setup +0.108 ns in func
(+0.111 in release 2.0), hold +0.088 ns (+0.088), and the top's own power 20.544 mW (20.521). Flat hold at the
partitions' pins at the fast corner is +0.102 ns, u_part3/rem_data[23] (+0.035 in release 2.0).

On release 2.1's layouts (release21c) the partition's figures are release 2.0's: func setup +0.158 ns, hold +0.102
ns at the fast corner, and 23.25 mW. The top's func setup is +0.035 ns (cfg_data[30] to u_cfg.response_data[19]),
hold +0.101 ns, and the strip's power 112.81 mW (113.53 in release 2.0). In shift the partition's worst setup is
+8.625 ns and hold +0.053 ns; the top's worst setup is 0.000 ns at the lockup latches, from scan_en through the
partitions' gated scan outputs, and hold +0.101 ns. Flat timing at the partitions' ports is non-negative at all
13,472 figures, worst setup +0.040 ns (u_part3/rst_n) and worst hold +0.082 ns (u_part1/rem_data[139], fast).

The strip's extra DRC rules
---------------------------

Verdicts of the kit's extra rules. The strip's runs use ``--only drc`` on a copy of the top's configuration with
``extra_rules = true``, with ``-j 6`` (``-j 4`` on release 2.0's strip). The partition's runs use its own
configuration, since a partition run includes the extra rules:

================ ================================ ========================================================
run              layout                           verdict
================ ================================ ========================================================
part-decks-21    partition of release 2.1         drc PASS, 3 of 3 items, no marker in any deck; lvs PASS
top-extra-11     strip of release 2.1             drc PASS, 3 of 3 items, no marker in any deck, 50 min
release21c       both levels of release 2.1       drc PASS at both levels, no marker in any deck; strip
                                                  47 min
part-decks-20    partition of release 2.0         drc PASS, 3 of 3 items, no marker in any deck; lvs PASS
top-extra-12     strip of release 2.0             drc PASS, 3 of 3 items, 48 min; one M4.d marker inside
                                                  u_part1, not counted
================ ================================ ========================================================

top-extra-12's one marker, M4.d (Metal4 minimum area), is the polygon (1631.46, 167.645) to (1631.66, 168.355),
inside u_part1 at 0.49 um above its south edge: a piece of the partition's Metal4 cut off at the black box's edge, as in
top-extra-1 of release 1.0. The drc check does not count a marker inside a black box, and the partition's own run of
the same rules on the same GDS (part-decks-20) passes M4.d. The top's own shapes hold no marker in any of these runs,
so no step of the flow had to change for them.

**Why the earlier runs did not finish.** top-extra-8 ran on release 2.0's strip beside the flows of scan21. After
1 h 36 min its four largest decks (extra0, extra1, extra2, extra4) still ran, each on a full core and up to 13 GB, and
none had written a result; it was ended so that release 2.1's strip could have the machine. top-extra-9 ran on
scan21's strip and was ended at landing after 3 h 40 min: extra1, extra2, extra4, front and wells had written no
marker, back had written 12,288 metal1_pin_Offgrid markers, and extra0, extra3 and extra5 had not finished.
top-extra-10, the first run on release 2.1's strip, was ended after 6 minutes once the cause below was seen.

All three ran in build folders that held no run of the partition. The drc check takes a macro of the project's own
as a black box where it finds an earlier run in which drc and lvs passed on the same GDS file; without one it
streams the macro whole into the copy that its decks read. top-extra-9's copy (170 MB) held mrc_part with 396,913
instances and, inside it, the kit's 256x48 SRAMs with their cell RM_IHPSG13_1P_BLDRV; top-extra-11's (126 MB) holds
neither, and mrc_part's place is judged by part-decks-21. The flat decks then checked four partitions beside the
band, and extra0 ran for hours. Releases 1.0 to 1.3 had run the extra rules after the partition's run, in 24 to 69
minutes (runs record "Full sign-off runs"). ``make signoff`` now runs them on the strip after the partition's run
has passed (target signoff-extra-top), so that order is part of the flow. The target stops before the check where
build/signoff holds no passing run of the partition, as it did when run in the working copy, which had none.

**Where the off-grid markers lay.** The off-grid Metal1 pin markers of top-extra-7 and top-extra-9 were located in
the strip's GDS of release 2.0 with KLayout, by the same 5 nm grid that the rule uses. Every off-grid Metal1 pin
vertex lies in one cell of the kit's SRAM layouts, RM_IHPSG13_1P_BLDRV, and none in the top's own cells, wires or
pins:

================================== ====================================== ====================
place                              cell                                   off-grid vertices
================================== ====================================== ====================
inside the four partitions         16 RM_IHPSG13_1P_256x48_c2_bm_bist      12,288 (768 each)
the top's own SRAMs                2 RM_IHPSG13_1P_256x16_c2_bm_bist      512 (256 each)
the top's standard cells and wires none                                   0
================================== ====================================== ====================

The 12,288 markers equal the count inside the partitions. The top's own SRAMs are the kit's black boxes in every
copy, and the partition's own runs of the same rules on the same GDS (part-decks-20 and part-decks-21) take the
kit's SRAMs inside it as black boxes too and write no marker, metal1_pin_Offgrid included. The markers therefore lie
in the kit's SRAM layout, which sign-off leaves to the kit at every level, and only a strip run that streams the
partitions whole reaches them.

Hand-off views
--------------

The strip's timing models were written from a session that read the partition's own model, which takes the
partition's 400 um clock input wire as capacitance at its clk pin and so times the strip's tree late into the
partitions. The strip's session now reads both netlists with each level's parasitics, as flat timing does, and
writes the model of the strip from that. The check of each port group against flat timing, limit 0.02 ns
(largest difference, Liberty less flat):

============== ================== ============================= =============================
view           corner             release 2.0, partition model  flat session (liberty-20)
============== ================== ============================= =============================
mrc_top        slow               +0.0250 (rem_ready[8] max)    +0.0106 (rem_ready[4] max)
mrc_top        fast               +0.0097 (rem_ready[8] max)    +0.0042 (cfg_data[29] setup)
mrc_part       slow               +0.0060 (refi_data[21] setup) unchanged
mrc_part       fast               +0.0045 (refi_data[21] setup) unchanged
============== ================== ============================= =============================

On scan21's layouts (liberty21) every hand-off check passes, with the same largest differences within 0.0001 ns.
On release 2.1's layouts (release21c) every hand-off check passes too, with largest differences +0.0107 ns for the
strip at the slow corner (rem_ready[3] max), +0.0047 ns at the fast corner (cfg_data[11] setup), and the
partition's +0.0060 and +0.0045 ns as before.
The check now compares the model with flat timing of the same netlists and parasitics, so it tests the model's
writing and the derate scaling, not how the strip's model is built from the partition's. The remaining +0.0106 ns
on rem_ready stays with the derates set to 1.0 (+0.0095 ns), so it is a difference between the model's arc and flat
timing.

Interface latency
-----------------

*Konin-MRC interface*, section Latency, gave edge 12 for the load of out_data after align_go (*Konin-MRC design
review*, P11). lat-probe counted, for every RE, the edge that ends its align_go cycle, the acceptance of its latest
remote's element and the load of out_data:

============================================================ ============== ===========
condition                                                    REs            load edge
============================================================ ============== ===========
out_valid low, out_ready high                                249,520        11
out_valid low, out_ready low                                 318            11
out_valid and out_ready high, output FIFO empty              266            11
output FIFO not empty                                        3,046          12 to 63
============================================================ ============== ===========

The same probe with an expectation of edge 12 fails at the first RE. Latency was 13 edges for 189,446 REs whose
latest remote had a partner in its partition, and 14 for 16,703 REs whose latest remote delivered first in its
partition, as the section says. It also measured 13 for the RE at a join point whose latest remote joins alone in
its partition, which the section did not state. The section now gives edge 11 with the output empty, and the
join's case. The 14 edges of the reset run come from remote 9 joining alone after the reset, not from the reset.

Mutants at the top
------------------

mut21-top prints::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
    note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

and 18 of 20 in control. The cell is the output FIFO's entry array, written under its 15 gated clocks. mut13-top, on
release 1.3's RTL before the gates, prints the same 24 of 30 and 18 of 20 with the same six survivors, tries the
survivors for equivalence and proves none. The FIFO's entries are not coded again, since that would change the RTL
for the survivors' sake alone and prove nothing more.

Bench weaknesses found
----------------------

Beside the latency figures, lat-probe and its follow-up runs found two bench runs that fail on traffic that
sign-off's bench does not draw. In both the RTL does what *Konin-MRC interface* says, and the case generator assumes
timing that the interface does not promise:

* The tags run with the simulator's seed 2 fails seven sample comparisons at REs 6672 to 6678. The case generator
  takes a drop to fall at the misplaced element's index less the remote's lead, but the holds of earlier drops had
  left the combiner 22 REs behind, so the drop fell at RE 6666, as section Joining the sector allows. The model with
  the drop at 6666 equals the RTL on all 32 REs from 6660 to 6691.
* The skew run with the simulator's seed 1 times REs 4390 and 4391 at 18 edges. They queue behind the holds after
  the three drops at remote 4's join, which the interface exempts from the bound, but they fall outside the
  320 REs that the case generator leaves untimed after a drop.

The bench seeds its traffic in its loading process only, so the simulator's other processes follow the simulator's
own seed, and two simulators draw different traffic from one case. With the draws replayed, Verilator fails the same
way. Over 200 of Verilator's own seeds the tags run failed 40 times and the skew run 23 times. The bench is locked
and unchanged, and these stay listed.

Clean checkout and CI
---------------------

release21 (``make signoff`` in a clean checkout of 4b05069, 55 minutes) rebuilt the working copy's DEFs at both
levels and gave SIGNOFF FAIL for the partition (electrical, port_buffers on scan_en, and record) and SIGNOFF FAIL for
the top (levels, which reads the partition's verdict, and record), its mutants check open on its row. The partition's
ECO round now mends scan_en's port net (77cb31e).

release21b, a clean checkout of e54763d, built the partition b4a67ac018ff and the top 9be53ac77b0e and gave SIGNOFF
PASS for the partition with 30 checks and SIGNOFF FAIL for the top on record alone, its mutants check open::

    FAIL  record       15 of 16 items passed
          fail power_mw: 112.81, recorded as 19.799 (within 0.396)

rec21-top had recorded the top's own 19.80 mW: it ran beside rec21-part and ended first, so it found no run of the
partition whose power it could count. rec21-top-power recorded 112.81 mW beside release21b's partition run
(ba141d8). Every own check and every failing input of release21b passed, and ``make handoff`` passed.

release21c, a clean checkout of 268ff02, built the same two DEFs, and its figures equal release21b's in every
sign-off item but the recorded power::

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Its run of the kit's extra rules on the strip (target signoff-extra-top, 47 minutes) gave drc PASS, 3 of 3 items,
with no marker in any deck, and the partition's sign-off run passed them too. Every own check passed, each failing
input failed as named, and ``make scan-enable`` wrote the same table as in release21b. ``make handoff`` passed every
check, with the largest Liberty differences given in section Hand-off views. ``make signoff`` took 104 minutes,
the extra rules included.

The outlines and pins did not move. The DIEAREA lines and the PINS sections of release21c's two DEFs equal those of
release 2.0's DEFs, rebuilt at fd844f9 with the SHA-256 of run release20's, compared by the SHA-256 of each PINS
section as ``awk '/^PINS /,/^END PINS/'`` cuts it (partition 1e6e09de274c, strip d77023844b0a).

ci14 passed 42 of 42 steps in 792 s at 4b05069, ci15 42 of 42 in 911 s at 268ff02, and ci16 42 of 42 in 632 s at
57fff17, after the documents.
