One-lane partition
==================

The partition is now built with one lane. Its first synthesis gave 21,355
cells, 3,340 of them registers, and 332,682 um2 of standard cells without
scan. The two-lane netlist of the earlier runs had 34,750 cells, and an
earlier RTL had given 31,813 cells at one lane and 48,101 at two. With the
port budgets derived again for the new outline, synthesis gives 21,262 cells
and 331,932 um2, with the same registers.

Outline
-------

The outline is set from the specification's 62% utilization on the same
basis as the two-lane outline, the standard cells as synthesized with every
flop swapped for its scan twin, plus the macros, over the core. The height
stays at 1100 um, and the width is rounded up to the 0.48 um site.

====================================== ====================================
figure                                 value
====================================== ====================================
cells as synthesized, without scan     332,682 um2
added by the scan twins                49,308 um2
macros                                 475,933 um2
core needed at 62%                     1,383,747 um2
outline                                1270.56 x 1100 um
core                                   1266.72 x 1092.42 um, 1,383,790 um2
utilization as synthesized with scan   62.0%
====================================== ====================================

With the netlist of the later runs the same basis gives 61.9%.

The strip of four partitions and three channels of 30.24 um is then
5172.96 um wide, and with the band and north margin 1270.10 um high, which
is 4.07 to 1 and 6.570 mm2, inside 4 to 1 and 7 mm2. A lower partition was
not needed. The macro strips are unchanged in size and order, so the centre
between the inner weight strips is now 357 um wide (x 456.7 to 813.6 um),
against 708 um before, and holds the one lane and all 253 south pins (x 574
to 695 um).

Runs
----

Run one-lane used the two-lane port budgets. Run lane-budgets used the
budgets derived for this outline (inputs 1.35 ns, scan shift 7.2 ns), which
also changed the netlist slightly. Runs lockup-net and scan-out-gate mend
the scan chain ends, and run setup-margin the setup miss, that sign-off
showed, as described below.

The report script timed a finished layout on wires that it extracted
itself, but that extraction left every net without parasitics, so its
finished slacks of the first four runs were those of a layout without
wires (0.45 to 0.53 ns). The script now reads the flow's SPEF of the
finished layout, and the finished figures below are the flow's SPEF for
run setup-margin and sign-off's for run scan-out-gate. The placed and tree
figures use the placement estimate throughout.

============================= ========== ============ ========== ============= ============
figure                        one-lane   lane-budgets lockup-net scan-out-gate setup-margin
============================= ========== ============ ========== ============= ============
placed setup WNS, slow (ns)   0.431      0.435        0.436      0.429         0.327
tree setup WNS, slow (ns)     0.116      0.107        0.074      0.056         0.219
tree hold, fast (ns)          0.078      0.077        0.082      0.098         0.101
finished setup WNS, slow (ns)                                    -0.032        0.342
finished hold, fast (ns)                                                       0.097
global route overflow         65         19           15         40            97
router violations             0          0            0          0             0
cells placed (um2)            410,220    417,189      414,614    415,886       412,495
cells finished (um2)          434,810    440,914      437,831    440,313       438,983
============================= ========== ============ ========== ============= ============

In run setup-margin the placed cells fill 64.2% of the core with the macros
and the finished ones 66.1%. Hold repair inserted 924 buffers after the
tree and 53 at global routing. In scan shift the finished setup WNS is
1.652 ns at the slow corner and hold 0.029 ns at the fast corner, on the
flow's SPEF.

The global route overflow lies in the 40 um channels between a weight strip
and the strip beside it, where both macros flank the channel and its rows
hold the read-data registers, and in the centre. Every overflowed edge
still had free tracks, and the router finished without violations in each
run, so the strips were not moved.

Scan chain ends
---------------

The first sign-off run could not read the netlist written from the layout.
The tie cell of each lockup latch and its net were both named
``scan_lockup_high_N``, which a Verilog netlist can't hold, so every check
that reads the netlist stopped. The net now has a name of its own, and a
buffer drives each scan output port (run lockup-net).

The next sign-off run then failed the workload of the final netlist, whose
bench expects scan_out low in functional mode, as the source ties it. The
stitched chains drove it from the last flop of each chain. The scan output
is now the lockup latch gated by scan_en, so it stays low in functional mode
and passes the chain in shift (run scan-out-gate). The functional budget of
the scan outputs, 0 ns, was also refused as an output delay, and is now the
top's share of 1.15 ns, which the path from the latches meets in the flow.
The same run found pcfg_carrier_en[2], pcfg_carrier_en[3] and test_mode
unread, which the one-lane source intends, and they are now listed as such
in the sign-off configuration.

Setup at sign-off
-----------------

Sign-off of run scan-out-gate missed setup at the slow corner on two lane
product paths::

    lane[0].u_lane.weight[15]$_DFF_P_/Q (sg13g2_sdfrbpq_2)   64 fF
    rebuffer4951/X (sg13g2_buf_1)                             80 fF   0.481
    _23343_/Y (sg13g2_inv_1)                                  77 fF   0.622
    lane[0].u_lane.product_iq[20]$_DFF_P_/D                         7.331
    slack (VIOLATED)                                               -0.032

The flow's SPEF gave the same path 0.104 ns. Sign-off times the slow corner
with the extraction's capacitance raised by 12%, and repair had stopped at
zero slack on the flow's own figures, which left the weak drivers of the
weight bits in place. The flow now repairs setup with a margin of 0.15 ns
(run setup-margin), and sign-off gives the slacks below, with its own
extraction, one session per mode and corner.

========== ============= ========= ========= =========
mode       figure (ns)   slow      typical   fast
========== ============= ========= ========= =========
functional setup WNS     0.261     1.237     1.534
functional hold WNS      0.216     0.158     0.097
scan shift setup WNS     1.723     2.075     2.267
scan shift hold WNS      0.116     0.058     0.015
========== ============= ========= ========= =========

Sign-off of run setup-margin
----------------------------

The whole sign-off of that run passed 26 checks, among them slack, drc,
lvs, antenna, electrical, power and ir, and failed three. Gatesim failed
12 of its 24 items. All twelve tests failed on the synthesized netlist from
the second random start state, at an assertion of the top's combiner that
psum_valid arrives 7 edges after align_go, and the RTL bench failed in the
same way from that start state. The bench released reset before the first
edge, so a random psum_valid reached that assertion. With the bench now
holding reset from time zero, gatesim passes all 24 items in a run of its
own. Mutants caught 25 of 30 (83.3%, against 85%) on the earlier bench, and
stands in the pending list. Record found no recorded figures for the
partition, which were then written by a run of the checks that give them.

================================== ===========
sign-off figure                    value
================================== ===========
cells in the synthesized netlist   21,256
standard cells (um2)               438,980
wire length (um)                   1,423,300
power at the typical corner (mW)   36.8
setup slack (ns)                   0.261
hold slack (ns)                    0.015
================================== ===========

Not run
-------

The layout flow was not run at the typical corner, and the chains were not
simulated through a shift. Mutants were not run again on the changed bench,
and no whole sign-off followed the recording, so the record check itself
was not seen to pass.
