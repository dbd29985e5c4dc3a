Full sign-off runs
==================

Runs of the layouts of commit c468e58
-------------------------------------

The weight store's fix (runs record "Join after a rejected remote") changed the partition's RTL, and the top's rows
moved inside its outline (runs record "Rows inside the strip's outline"), so both levels were built again and
judged in full. A clean checkout of c468e58 rebuilds both DEFs with the same SHA-256.

=================== ======================= ================================================ =====================
run                 layout                  verdict                                          figures
=================== ======================= ================================================ =====================
part-fix, full      partition with the      SIGNOFF FAIL: electrical, port_buffers, since    setup +0.311 ns,
                    weight store's fix      align_join met logic with no buffer               hold +0.053 ns
part-keep, full     part-fix with the port  SIGNOFF PASS, 29 checks passed                   setup +0.057 ns,
                    buffers kept                                                             hold +0.045 ns,
                                                                                             IR 0.046%, 36.4 mW
top-38, full        top on part-keep        SIGNOFF OPEN, 29 checks passed; mutants open     setup +0.101 ns,
                                            (24 of 30 against 26)                            hold +0.097 ns,
                                                                                             IR 0.32%, 171.6 mW
=================== ======================= ================================================ =====================

On part-fix the placed partition's repairs had turned align_join's port buffer into an inverter and merged it into
the gates behind it::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: align_join

The partition now keeps its port buffers through every repair, as the top already did (tools/part_opt_config.tcl).
Its worst setup fell from +0.311 to +0.057 ns on a path inside the lane (round_slot to the bank buffer), which the
flow's extraction had predicted at the same +0.057 ns. part-keep and top-38 were made with --record, which wrote
runs/signoff.csv. The top's setup figure of 0.000 ns in the csv is scan shift, where the lockup latches borrow.

A clean checkout of commit c468e58 ran ``make signoff`` before the figures were recorded. Its top failed the
record check against the csv of commit 8b06cf2 (cell area 336,020 um2 against 327,546) and its strict antenna check
stopped on a report path taken from the layout's folder (fixed in 95a43d0), so a clean checkout of 8c1f181 ran it
again. There the partition gave SIGNOFF PASS with 29 checks, and the top passed 29 checks but failed mutants,
because the sign-off command could not start its own bench script ("Text file busy"). The mutants check run alone
in that checkout gave 24 of 30 and 18 of 20, OPEN on its pending row. The README gives the rest of that run.

Extra rules at the top
----------------------

signoff/mrc_top.toml leaves the kit's extra DRC rules out, as a release does above 10,000 cells, since they take
about an hour on the strip. They were run on their own with a copy of that file in which ``extra_rules = true``,
made outside the repository by ``sed 's/^extra_rules = false/extra_rules = true/'``, and ``--only drc``:

=================== ======================= ================================================ =====================
run                 layout                  verdict                                          time
=================== ======================= ================================================ =====================
top-extra-1         top-34 (8b06cf2)        drc PASS, 3 of 3 items                           59 min
top-extra-2         top-38                  drc PASS, 3 of 3 items                           69 min
top-extra-3         eco1-top (1.1)          drc PASS, 3 of 3 items                           56 min
top-extra-4         the working copy's      drc PASS, 3 of 3 items                           43 min
                    eco2-top, routed apart
                    from the release
top-extra-5         eco2-top (1.2), clean   drc PASS, 3 of 3 items                           51 min
                    checkout of f482876
top-extra-6         eco3-top (1.3), working ERROR, 2 of 3 items: the kernel ended one deck's  137 min
                    copy, same DEF as       KLayout for want of memory (exit -9), beside
                    release8                other runs
top-extra-6b        the same, alone on the  drc PASS, 3 of 3 items                           24 min
                    machine, -j 6
top-extra-7         so20-top (2.0), same    not finished at landing: after 2 h 50 min the     n/a
                    DEF as release20        wells deck, five of the six extra decks and the
                                            front deck found no marker, the back deck wrote
                                            12,288 metal1_pin_Offgrid markers that the check
                                            had not judged yet, and one extra deck ran on
top-extra-8         so20-top (2.0), same    ended after 1 h 36 min with no deck finished     n/a
                    DEF as release20, no
                    partition run in its
                    build
top-extra-9         scan21's strip, no      ended at landing after 3 h 40 min with three     n/a
                    partition run in its    extra decks unfinished; the partitions were
                    build                   streamed whole, kit SRAMs inside
top-extra-10        release 2.1's strip, no ended after 6 min, once the missing partition    n/a
                    partition run in its    run was seen to be the cause
                    build
top-extra-11        release 2.1's strip     drc PASS, 3 of 3 items, no marker                50 min
                    (9be53ac77b0e), beside
                    part-decks-21
top-extra-12        release 2.0's strip     drc PASS, 3 of 3 items; one M4.d marker inside   48 min
                    (c3e61c34fba0), rebuilt u_part1, not counted
                    at fd844f9, beside
                    part-decks-20
release21c          release 2.1's strip in  drc PASS, 3 of 3 items, no marker                47 min
                    a clean checkout of
                    268ff02 (target
                    signoff-extra-top of
                    make signoff)
=================== ======================= ================================================ =====================

The partitions are black boxes there, passed by their own run. In top-extra-1 the maximal deck's copy of the
layout, cut at the partitions' edges, held two pieces of Metal4 below the minimum area (M4.d) where a partition's
vias near its south edge were cut off. The partition's own GDS holds those polygons whole (0.145 um2, over the
0.144 um2 of the rule), the partition's run with the extra rules passes them, and the drc check does not count
markers inside a black box. In top-extra-2 no deck wrote any marker.

The strip's check takes a partition as a black box only where it finds an earlier run of the partition in which
drc and lvs passed on the same GDS file. top-extra-7 to top-extra-10 ran in build folders with no such run, so their
decks checked the four partitions whole, the kit's SRAMs inside them included, ran for hours, and reached the kit's
off-grid Metal1 pins in RM_IHPSG13_1P_BLDRV. top-extra-11 and top-extra-12 ran beside the partition runs
part-decks-21 and part-decks-20 (``--only drc,lvs``, both passed with the extra rules), and ``make signoff`` now
runs the extra rules on the strip after the partition's sign-off run (runs record "Release 2.1 tape-out
readiness"). top-extra-12's M4.d marker lies inside u_part1, 0.49 um above its south edge, where the black box cuts
a piece of the partition's Metal4, as in top-extra-1.

Runs of commit 8b06cf2
----------------------

These runs judged the layouts of commit 8b06cf2, the first candidate for release 1.0, which a clean checkout of
that commit rebuilds exactly: the DEF of each level from the continuous-integration run of that commit had the
same SHA-256 as the one judged. Release 1.0 itself is the layouts of commit c468e58 (part-keep and top-38 above).

=================== ======================= ================================================ =====================
run                 layout                  verdict                                          figures
=================== ======================= ================================================ =====================
part-remote, full   part-remote             SIGNOFF PASS, 29 checks passed                   setup +0.138 ns,
                                                                                             hold +0.041 ns,
                                                                                             IR 0.051%, 36.3 mW
top-32, full        top-32                  SIGNOFF FAIL: DRC (M1.b, M1.e) and LVS at the    setup 0.000 ns
                                            tables, where a row's rails ran over them;
                                            mutants open
top-34, full        top-34                  SIGNOFF OPEN, 29 checks passed; mutants open     setup +0.065 ns,
                                            (24 of 30 against 26)                            hold +0.098 ns,
                                                                                             IR 0.56%, 170.0 mW
=================== ======================= ================================================ =====================

The runs of part-remote and top-34 were made with --record, which wrote runs/signoff.csv. The top's setup figure of 0.000 ns is
scan shift, where the lockup latches borrow to the end of their open phase; the functional mode has +0.065 ns.
The clean-checkout run of ``make signoff`` of that commit and the partition's --release run were given in the
README of that time.

First runs
----------

Each level was run once in full by the installed sign-off command, the partition on the layout of the one-lane
runs (flow at commit eaec854, RTL unchanged since 2c67037) and the top on the layout of top-23 (commit 1a75aba, with
the functional constraints of 1cf901a). Neither run gave SIGNOFF PASS.

Partition
~~~~~~~~~

SIGNOFF FAIL with 26 checks passed. Slack, DRC, LVS, antenna, electrical, power, IR drop, equivalence and the
RTL check all pass.

==================== ============================================ ==================================================
figure               value                                        limit
==================== ============================================ ==================================================
setup, func, slow    +0.261 ns                                    0
hold, shift, fast    +0.015 ns (func fast +0.097 ns)              0
clock skew           0.157 ns                                     within 2% of the period at port registers
IR drop              0.05%                                        2%
power, workload      36.8 mW
logic cells          20,726                                       52,000
utilization          66.1% finished (62.0% as synthesized)        62% at the outline
==================== ============================================ ==================================================

Three checks failed. gatesim failed on the synthesized netlist from random start 2: the bench released rst_n for
the first clock edge, so a random psum_valid tripped the combiner's timing assertion before reset had acted. The
bench now holds reset from time zero (commit b19139f), and gatesim alone then passed 24 of 24. mutants caught 25 of
30 against 26; a check of the 130-element limit at the read that frees a place (commit 6059254) raised it to 26 of 30,
with control at 20 of 20, in a mutants run alone. record had no row for the partition; runs/signoff.csv was then
written by a recording run of the checks that give figures. No second full run was made.

Top
~~~

SIGNOFF FAIL with 23 checks passed, among them placement, grid, routing, antenna, IR drop, DRC (the kit's main
rules, as a release does above 10,000 cells), electrical, clocks, power, structure and crossings.

The functional constraints had removed the scan outputs' earlier miss of 3.7 ns (the partitions' timing views keep
an arc from clk to scan_out, which the partitions gate with scan_en), and the RTL change of top-23 removed the power
sum's miss of 0.283 ns over 78 endpoints. A different miss remains::

    fail setup/func/slow_1p08V_125C: -0.29426 ns (at least 0), u_ref_bcast.refi_data[8]$_DFF_P_/Q to
    u_part0/refi_data[8]; 32 of 4594 endpoints miss, by 2.585 ns in all

The reference leaves one register at the centre for all four partitions, and the run to u_part0 is about 2 mm. The
top is timed against the partition's input budget of 1.35 ns, derived at 0.45 ns per mm on the flow's extraction,
and sign-off's slow corner adds 12% capacitance. Flat timing of the same two layouts, which sees that the partition
lands refi in a register at its pin, meets at every port (worst +0.138 ns setup). The fix is to derive again the
input budget of the ports that land in registers, which leaves the top more of the period; it was not made in this
run.

gatesim and lvs failed only on pending rows that no longer had a failure under them, and those rows are removed.
levels failed because the partition's full run said FAIL and predates the change to rtl/mrc_combine.v, which the
partition's bench reads. equiv and rtl are open on the top's own scan segment between u_part1 and u_part2, which
[[inserted]] cannot name; make equiv-top proves the final netlist equal to the RTL in its place. mutants caught 23
of 30 against 26. record had no row for the top; a recording run of placement, slack, clocks and power wrote one.

Not run: a second full run of either level after these fixes.

Release 1.2
-----------

The layouts of release 1.2 were judged in full in two clean checkouts, release5 (commit f482876) and release6
(commit ae4702c, whose RTL, flow and configurations are those of f482876), which built the same DEFs at every level.
The runs record "Release 1.2 power ECO" gives their verdicts and figures: SIGNOFF PASS for the partition with 31
checks, and SIGNOFF OPEN for the strip with 31 checks, its mutants check open on its pending row. The figures were
recorded with --record in the working copy, by runs of the checks that give them (--only), on a partition DEF equal
to the release's and a strip with the same cells in the same places. top-extra-4 judged the working copy's strip
before it was made again on the partition's final views (runs record "Release 1.2 power ECO", section Clean
checkouts and CI), and top-extra-5 the release's strip.

Release 1.3
-----------

The layouts of release 1.3 were judged in full in a clean checkout of commit e4362cf beside the locked limits (run
release8), after an earlier clean checkout of the same commit without them (run release7), and both built the same
DEFs at every level as the working copy. The runs record "Release 1.3 disable ECO" gives their verdicts and figures:
SIGNOFF PASS for the partition with 31 checks, and SIGNOFF OPEN for the strip with 31 checks, its mutants check open
on its pending row. The figures were recorded with --record in the working copy (runs so_part3 and so_top3), on the
same DEFs. top-extra-6b judged the working copy's strip of release 1.3, whose DEF equals release8's (31324ace...).

Release 2.0
-----------

The layouts of release 2.0 were judged in full in the working copy at 571616e (runs so20-part and so20-top, by
``make signoff``), whose RTL, flow and configurations are those of 2686d34, and in a clean checkout of 2686d34
beside the locked limits (run release20, 23 minutes). Both built the same DEFs. In so20 the gate-level check's
failing input did not compile, which 2831c72 mended. so20-part failed only record and so20-top only record, levels and its listed mutants row, since the
recorded figures were release 1.3's; a recording run of size, routing and power on each level (``--record
--only``) renewed them on the same DEFs. release20 then gave SIGNOFF PASS for the partition with 30 checks and
SIGNOFF OPEN for the strip with 30 checks, its mutants check open on its pending row (runs record "Release 2.0
power recovery").

top-extra-7 judged the strip of release 2.0 with the kit's extra rules and had not ended when release 2.0 landed,
so it gives no verdict. Whether its back deck's off-grid Metal1 pin markers lie inside the partitions, whose
markers the drc check leaves to their own run, or in the top's own cells was not determined then. They lie in the
kit's SRAM layout inside the partitions, and top-extra-12 passed release 2.0's strip beside the partition's run
(section Extra rules at the top).

Release 2.1
-----------

The layouts of release 2.1 were judged in full in a clean checkout of 268ff02 beside the locked limits (run
release21c), after a clean checkout of e54763d (run release21b) that built the same DEFs, partition b4a67ac018ff and
top 9be53ac77b0e. release21c gave SIGNOFF PASS for the partition with 30 checks and SIGNOFF OPEN for the strip with 30
checks, its mutants check open on its pending row, and its run of the kit's extra rules on the strip passed, 3 of 3 items, with no marker. release21b
failed the strip's record check alone on a power figure that the recording run had taken without the partition's
run; the record was made again (rec21-top-power) before release21c (runs record "Release 2.1 tape-out readiness").

Release 2.2
-----------

The layouts of release 2.2 were judged in full in a clean checkout of d5f7a14 beside the locked limits (run
release22), which built the partition f2c06783303e and the top 01cd66e670e0. release22 gave SIGNOFF PASS for the
partition with 30 checks and SIGNOFF OPEN for the strip with 30 checks, its mutants check open on its pending row,
and its run of the kit's extra rules on the strip passed, 3 of 3 items. Before it, the record of the top's power was
made beside a full run of the partition in the working copy (full22-part, SIGNOFF PASS), since a partial run of the
partition gave the top only the partition's Liberty power (runs record "Release 2.2 functional repairs").

Release 2.3
-----------

The layouts of release 2.3 were judged in full in a clean checkout of f71835c beside the locked limits (run
release23), which built the partition 6f94b430ccac and the top cc48fad87108, the working copy's DEFs. release23 gave
SIGNOFF PASS for the partition with 30 checks and SIGNOFF OPEN for the strip with 30 checks, its mutants check open on
its pending row, and its run of the kit's extra rules on the strip passed, 3 of 3 items, in 1,686 s. Its record was
made by whole runs of both levels in the working copy, the partition first (rec23-part and rec23-top), so the top's
power counts the partition's own run (runs record "Release 2.3 join repairs").


Release 2.4
-----------

The layouts of release 2.4 were judged in full in a clean checkout of 84a4338 beside the locked limits (run
release24), which built the partition 03fec1767c79 and the top a9f5a27ccbed, the working copy's DEFs. release24 gave SIGNOFF PASS
for the partition with 30 checks and SIGNOFF FAIL for the strip with 28 checks passed, its slack check failed (setup
at the slow corner -0.296 ns on 13 endpoints) and its mutants check open on its pending row. and its run of the kit's extra rules on the strip passed, 3 of 3
items, in 1,704 s. Its record was
made by whole runs of both levels in the working copy, the partition first (rec24-part and rec24-top), after the last
change of the top's RTL, since the partition's bench runs through the top (runs record "Release 2.4 join and tag
repairs").
