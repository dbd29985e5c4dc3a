Release 2.0 power recovery
==========================

Release 2.0 is a new implementation of both levels from release 1.3's RTL, with the power changes that a breakdown
of release 1.3's power supported. Its target is 10% below release 1.3 on the workload run: 33.0 mW for the
partition and 155.5 mW for the strip (*Konin-MRC design specification*, section Power and clock gating). This
record gives the breakdown before and after, the change and its estimate, the runs that measured it, and a check
that was tried and dropped.

Runs
----

========== ============================================================================================
run        what was run
========== ============================================================================================
power13    ``signoff run --only power`` of release 1.3's partition and strip configurations, in a checkout of
           e4362cf whose ``make`` rebuilt release 1.0 and the three ECOs; power13-part and power13-top
base20     the flow at full size on release 1.3's RTL as folded into rtl/ (a5b0978), with no other change,
           and ``signoff run --only power`` of each level; base20-part and base20-top
gate-1     the flow on the gated RTL (d04d55a), ``--only power,slack`` of each level
gate-2     as gate-1, with the partition's setup repaired to 0.15 ns after routing (acf7e97)
so20       ``make signoff`` in the working copy on gate-2's layouts: so20-part and so20-top
========== ============================================================================================

The figures by group are sign-off's (power_mw and its parts, from report.json). The split by unit and the register
groups are from ``scripts/power_breakdown.py``, which reads sign-off's power/instances.tsv and the level's DEF. It
gives each register and macro to a unit by its RTL name, and each other cell to the unit of the registers, macros
and ports that its outputs reach. Its totals equal sign-off's power_mw in every run. Clock buffers and clock gates
form the clock network. Sign-off's own clock group also counts a few buffers on clock nets, so its figure is up to
0.17 mW higher than the script's.

Breakdown of release 1.3
------------------------

Sign-off reported 36.717 mW for the partition (power13-part) and 172.847 mW for the strip (power13-top), which is
25.979 mW of the top's own and four partitions. The corner is the typical one (1.2 V, 25 C) and the activity is the
workload run's.

Half of the partition's power was in its registers, and nearly all of that in clock pins, because most data
registers are clocked on every edge and hold their value through a multiplexer. The macros took 3.68 mW, and their
Liberty charges a clock edge only with an enable high. Every wrapper already held the enables low on idle cycles,
so no saving was found there. Leakage is 7 uW at the typical corner.

The register groups that load on few cycles of the workload were found by listing the registers by name with their
power. In the partition, 1,347 such registers took 9.55 mW. In the top, the 600 registers of the output FIFO took
3.98 mW, because the FIFO is bypassed while out_ready is high and its entries load only under backpressure.

Change and estimates
--------------------

Each group was clocked through an mrc_clock_gate whose enable is its load condition, as the specification's table
lists. The estimates were written into the specification (639928a) before gate-1 ran, and the review of the changed
plan (*Konin-MRC design review*, P1 to P11) came before the RTL. The bench is unchanged, and all twelve runs pass
on the gated RTL with a latency of 13.

Results
-------

By group, in mW (sign-off's figures):

=================== =============== =============== =============== ===============
group               partition 1.3   partition 2.0   strip 1.3       strip 2.0
                    power13-part    so20-part       power13-top     so20-top
=================== =============== =============== =============== ===============
clock network       6.521           4.113           33.201          20.961
registers           18.093          9.271           84.658          45.989
combinational       8.420           6.193           40.248          31.873
macros              3.682           3.675           14.735          14.707
leakage             0.007           0.007           0.033           0.033
total               36.717          23.253          172.847         113.533
=================== =============== =============== =============== ===============

The strip's columns are the top's own figures plus four times the partition's. The groups add to within 0.03 mW
of each total, which sign-off gives apart. The partition is 36.7% below
release 1.3 and the strip 34.3%, against targets of 10%.

By unit, in mW (the script's split):

=================================== ============ ============ ==================================================
unit                                1.3          2.0          change
=================================== ============ ============ ==================================================
partition, alignment buffers        13.440       10.376       write stages, reference chain, records gated
partition, channel estimation       7.287        2.024        delay line, products and reference gated
partition, combining lane           5.407        5.344        unchanged
partition, weight store             3.671        0.948        commands, read data, weights, squares gated
partition, configuration            0.493        0.497        unchanged
partition, clock network            6.353        4.020        leaves below closed gates
partition, scan                     0.066        0.042
top, normalization                  5.575        5.779        unchanged
top, partial sums                   5.208        5.589        unchanged
top, output merge                   5.069        1.622        FIFO entries gated
top, configuration                  1.753        1.736        unchanged
top, credit control                 0.532        0.553        unchanged
top, reference broadcast            0.407        0.405        unchanged
top, remote streams                 0.166        0.182        unchanged
top, clock network                  7.117        4.509        leaves below closed gates, new tree
top, scan and reset                 0.153        0.146
=================================== ============ ============ ==================================================

Each change against its estimate, as the power of the group's registers and its gates (the script on power13-part,
power13-top, so20-part and so20-top):

============================ ======= ======= ========= ============== ======================================
group                        1.3     2.0     saving    estimate       cost
============================ ======= ======= ========= ============== ======================================
alignment write stages       2.135   0.022   2.11      2.0            4 gates
reference chain              0.704   0.134   0.57      0.6            1 gate
start-of-symbol records      0.359   0.005   0.35      0.3            1 gate
channel estimation           3.586   0.654   2.93      3.0            1 gate
weight store commands        0.622   0.019   0.60      0.6            1 gate
weight store read data       0.593   0.038   0.56      0.55           1 gate
prefetched weights           1.088   0.034   1.05      1.0            1 gate
power pipeline               0.461   0.068   0.39      0.4            1 gate
output FIFO                  3.984   0.681   3.30      3.7            15 gates, 1,221 fewer cells
============================ ======= ======= ========= ============== ======================================

The partition's groups saved 8.57 mW against 8.45 estimated. The rest of its saving, 4.9 mW, was not estimated. The
clock network fell by 2.3 mW, since the tree builder puts the leaf buffers of a group below its gate, and the
combinational logic by 2.3 mW, since the multipliers and multiplexers behind the gated registers stand still. The
output FIFO saved less than estimated because its gates' own power and the write-data wires stay. The top's clock
network fell by 2.6 mW, part of it from the new tree: base20-top, the new implementation of release 1.3's RTL
without gates, measured 24.281 mW against power13-top's 25.979 mW, and base20-part 36.765 mW against 36.717 mW.

The cost in timing, area and cells, from sign-off's figures:

=============================== ============== ============== ============== ==============
figure                          partition 1.3  partition 2.0  top 1.3        top 2.0
=============================== ============== ============== ============== ==============
setup slack (ns)                +0.055         +0.158         0.000          0.000
hold slack (ns)                 +0.045         +0.053         +0.097         +0.088
synthesized cells               21,744         21,959         15,293         14,072
cell area (um2)                 445,054        447,131        336,729        330,919
=============================== ============== ============== ============== ==============

The top's setup figure is 0.000 in both releases because the lockup latches borrow in shift. The partition's
utilization on the outline's basis is 62.55% (``make check-partition``), within the check's 1.5 points of 62%, so
the outline stays.

Timing view of the gated partition
-----------------------------------

gate-1 met setup in the partition's own sign-off (+0.065 ns), but the top's slack check failed on the partition's
clock pins::

    fail min_period/func/slow_1p08V_125C: -0.00457 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss

The partition's slow timing view gave a minimum period of 6.515 ns, where release 1.3's gave 6.456 ns. In a
session of the view's own, the view's figure moved with the clock uncertainty and the derates, as a path's does,
and fell to 6.313 ns with the paths into u_wstore.square_weight and lane[0].u_lane.weight removed. The timer gave
those paths +0.09 ns at the same corner, so the view counts them about 0.1 ns worse. Both start at the gated
prefetch registers or pass through their multiplexer. The ECO round after routing then repaired setup to 0.15 ns in
place of 0.05 ns (gate-2), and the view's minimum period fell to 6.422 ns. The top's slack check passes in so20-top.

Sign-off
--------

so20-part passed every check but record, whose recorded power, cell count and wire length were release 1.3's;
so20-top passed every check but levels, which follows the partition's verdict, record, and mutants, which is listed
(24 of 30, the six survivors of release 1.3). The record was renewed with ``--record --only`` on the checks that
moved (3540dde). The own checks passed on the same layouts: scan shift through all eight chains at both levels,
the four-state check, flat timing with every partition port non-negative (worst setup +0.104 ns at u_part0/align_go,
worst hold +0.035 ns at u_part3/rem_data[121], fast corner), the routed-netlist workload with latency 13 and the
reference loaded in the same cycles at all four partitions, IR drop (partition 0.106%, top 0.316%, 0.398% together)
and strap currents, utilization, the strict antenna check and the floorplan check. The failing input of the
gate-level check did not compile at first, since the top's RTL now needs the clock-gate wrapper beside the
partition netlists; with the wrapper it fails as it must (2831c72).

Clean checkout, CI and hand-off
-------------------------------

``make signoff`` in a clean checkout of 2686d34 beside the locked limits (run release20, 23 minutes) built DEFs of
the same SHA-256 as the working copy at both levels (0bdda9eafa1f for the partition and c3e61c34fba0 for the
top), and ended with make's exit status 0 and::

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Every own check passed there and each failing input failed as named. CI from a fresh clone of 0a27833 with an
empty HOME (run ci12) passed 40 of 40 steps in 5.0 minutes, and at e64a19f, with the documents, in 5.5 minutes
(run ci13), while top-extra-7 shared the machine.

Hand-off views
--------------

``make handoff`` in the same checkout, with release 1.0's final DEFs as the pin-order reference (run release20),
wrote 67 files, and six of its seven checks pass: the pin orders equal release 1.0's and the notes', the supply
pins, the scan constants, the GDS and the constraints. The Liberty check fails on one group::

    FAIL mrc_top_slow rem_ready[8] max: Liberty 5.2754 ns, flat 5.2504 ns, difference +0.0250 ns beyond 0.0200 ns

All sixteen rem_ready bits of the strip's slow model lie 0.011 to 0.025 ns later than flat timing, and every other
group of both levels within 0.0115 ns. Release 1.3's worst was 0.0123 ns on the same group. With the top's FIFO
gates taken out (run expA) the difference was still 0.0220 ns, so the top's gates are not the cause. Timing
rem_ready[8] in the strip's model session and in the flat session side by side showed the partition's arc equal
in both (2.404 ns from the clk pin to rem_ready[0]), and the strip's tree 17 ps later into u_part2's clk pin in
the model session (1.773 ns) than in flat timing (1.756 ns). The partition's tree has its root buffer and the
lane's clock gate about 400 um from the clk pin, and in the model that wire is one lumped capacitance on the pin,
where flat timing sees it through its resistance.

Three changes to the partition's clock input were tried. Each rebuilt both levels, since the top's synthesis and
tree follow the partition's views.

============= ============================================= ============================================================
run           change                                        result
============= ============================================= ============================================================
clock-pin-1   a sg13g2_buf_16 at the clk pin after the      partition +0.163 ns; top's flow -0.037 ns after its ECO round;
              tree, driving the root and the lane's gate    flat timing fails u_part0/rst_n setup by 0.037 ns
clock-pin-2   the root buffer and the lane's gate moved     Liberty check passes (worst +0.0130 ns, cfg_data[30]) and flat
              beside the clk pin after the tree             timing passes, but the top's sign-off slack fails setup by
                                                            0.518 ns (out_ready to out_data, behind a hold delay cell),
                                                            with the top's registers 0.29 to 0.39 ns after the partitions'
clock-pin-3   a sg13g2_buf_16 at the clk pin before the     partition +0.154 ns; the top's flow ends at -0.224 ns
              tree, which is built behind it                (into u_part3/rem_data[36]), with the partitions' registers
                                                            0.48 to 0.57 ns ahead of the top's
============= ============================================= ============================================================

A fourth change, at the top alone, set the drivers of the four clk pins to the largest size after the tree (run
clock-pin-4). The tree's repair after routing sized two of them back, and gate-2 already drives u_part0 and u_part1
with sg13g2_inv_16, whose rem_ready bits still miss by up to 0.0008 ns (rem_ready[1], +0.0208 ns), so the size of
the driver does not settle it. The check gave +0.0250 ns again.

Each change at the partition moved its insertion delay, and the strip's tree, built again on the new views, balanced
the partitions' pins against it differently each time and left the strip failing elsewhere. The release keeps the
layouts of gate-2, and the miss stays listed in signoff/pending with its figure. The changes are not in the tree.

Mutants of the gates
--------------------

The partition's mutants check passes (26 of 30 caught and 20 of 20 in control). The top's stays at 24 of 30 with
release 1.3's six survivors. One control survivor of the top lies in a gated group: 'turn && push' stuck at 1 in the
write stages of mrc_align_remote, which shows only when an element is popped from the stage without a push, under
backpressure of the macro port. The control bar (14 of 20) is met with 18. The prover could not try the top's
survivors, since the top holds a cell that it cannot model.

Dropped check
-------------

A proof of the gated partition netlist against release 1.3's RTL, register by register, was tried as a check that
every gate is open at each load of its registers. The prover found the designs different at the weight store's
macro address and data pins::

    Found difference for PO: u_wstore.remote[0].u_sram.u_macro.A_ADDR[6] (index 0)

Those pins now hold their value on idle cycles, which is part of the change, so the proof cannot serve as written
and was not kept. The gates are covered by the bench on the RTL and on both netlists, and by the mutants check.

Not run
-------

Glitch power is left out, as sign-off's power check notes. The breakdown of the top's own power has no figure for
the partitions' pin loads, which are counted in the partition.
