Top routed
==========

top-10 to top-20 took the top on the one-lane stand-in abstract through the clock tree, routing and the
final database, and top-21 and top-22 on the partition's routed abstract. The floorplan is that of "Top
on the one-lane partition" with the tables at the east end and a band of 166.32 um.

Supply rails
------------

top-10 routed with 120 markers left. Two faults of the grid caused all of them.

::

    violation type: Short
        srcs: net:VSS inst:u_part0
        bbox = (0.0000, 166.3200) - (1260.4800, 166.5400) on Layer Metal1
    violation type: Min Width
        srcs: net:VSS
        bbox = (128.9000, 1269.4500) - (131.1000, 1270.7100) on Layer TopMetal1

The band's top row ended on the partitions' edge, and its Metal1 rail lay 0.22 um into their
obstruction. The rows beside the tables did the same at the tables' west edges. The band's top row is
now removed, which also leaves the pin clusters a free row, and the rows stop one site short of the
tables. In the north margin the grid left 52 via stacks whose TopMetal1 pad, 1.26 um high, joins no
strap. grid_done.tcl removes these pads and their top vias. top-11 then routed with only the 52 pads,
which the grid hook had not yet removed with their vias, and top-14 routed clean.

Pin clusters
------------

With 15% of Metal3 and 5% of Metal5 kept, top-14 had 61 gcell edges of overflow, all upright, under the
pin clusters of u_part1, u_part2 and u_part3, at their clock pins. The tree builder had given the nets
into the partitions' clock pins its wider rule, since the partitions cover most of the core. With the rule
on half the tree's levels (top-15) 20 edges were left, and with 50% of Metal2 and 5% of Metal4 kept
(top-16) one edge, which detailed routing cleared.

Clock tree
----------

The tree is built by the tree builder with a skew limit of 0.1 ns. It reads each partition's insertion
delay from the timing view and balances the top's registers against the partitions' registers.
scripts/clock_arrivals.tcl measures the arrivals, with each partition's taken at its clock pin plus the
view's insertion delay. After the tree, on placement wires, the registers of both levels lay within
0.04 to 0.15 ns of one another in every run from top-16 on.

On extracted wires that spread grew: in top-19 to 0.32 ns at the slow corner, and in top-20 to 0.51 ns,
with the partitions 0.21 to 0.32 ns before the top's registers. The top's registers stand behind some
1.8 ns of tree that stands in for the partitions' insertion delay, and the estimates before routing put
less capacitance on it than extraction finds. top-20 ran the tree's repair on extracted wires after
detailed routing, which changed nothing there. On the partition's routed abstract (top-22) it changed
167 clock cells and connections and brought the tree's own figure from 575 to 454 ps.

================================= ============= ============= =============
figure of top-22 (ns)             tree, slow    final, slow   final, fast
================================= ============= ============= =============
partition clock pins              2.222-2.235   2.833-2.933   1.232-1.267
partition registers, late         3.463-3.469   4.067-4.175   1.769-1.802
top registers, late               3.465-3.506   4.081-4.210   1.751-1.808
skew over both levels, late       0.043         0.144         0.057
partitions against the top's mean -0.026 to     -0.097 to     -0.018 to
                                  -0.021        +0.012        +0.015
================================= ============= ============= =============

The stock tree of top-4 had 0.97 ns of skew along the strip.

Routed timing
-------------

top-16 met hold and missed setup by 0.22 ns in the functional mode at the slow corner, on out_ready to
u_out_merge.out_data and on psum_q into the four-way sum, where the partitions' outputs drive the long
wires with slews of 1.1 ns. top-17 added a repair on extracted wires after detailed routing, which took
the flow's worst slack from -0.256 to +0.011 ns. It also showed that the sign-off constraints' scan
outputs missed by 3.35 ns in scan shift: the flow's constraints had dropped their setup check, so the
5 mm from u_part3 to the west edge was left to four minimum inverters. top-19 and top-20 give them two
functional periods and 4.2, then 4.6 ns outside in the flow's constraints, and scan shift then met.

A sign-off run on top-20 (stopped once the partition's abstract was ready) missed setup by 0.62 ns at the
slow corner on paths from the top's configuration registers into u_part0, which the flow's extraction
had met by 0.2 ns. The path ran 2.5 mm through one sg13g2_buf_1 and two sg13g2_inv_2 with slews of 1 ns,
where sign-off's 12% more capacitance tells most. From top-21 the flow's constraints limit slews to
0.75 ns, and every repair keeps a setup margin of 0.15 ns and 15% of the slew and capacitance limits.
That run also failed the port buffer of test_mode, which the flow holds by case analysis and so left
unbuffered, and the place hook now buffers it.

In the functional mode the scan outputs miss the port budget of 2.6 ns by 2.4 to 3.4 ns. u_part3's
lockup latches launch them on the falling edge, and the partition's view has an arc from its clock to
scan_out whatever scan_en holds. That miss stands in signoff/pending.

Equivalence
-----------

The equivalence check of top-5's placed netlist had ended with no answer after 23 minutes, finding no
relation between the registers. Its job left the datapath registers, which have no reset, unset after
the reset, and held the reference's x to every value. The reference has x wherever the RTL reads a
two-entry table with a two-bit carrier number (u_combine's recip_next, gain_current, exponent_current,
weighted_current and enable, and u_out_merge's entry), as the reference's findings list.

================ ============================================== ============= ===========================
run              job                                            netlist       result
================ ============================================== ============= ===========================
equiv-1          registers unset, x held to every value         top-5 placed  no answer after 1,371 s
equiv-2          registers chosen after the reset, x as above   top-22 final  stopped after 1,020 s, no
                                                                              answer yet
equiv-3          registers chosen after the reset, x may be any top-22 final  EQUIVALENT (exit 0) in
                 value that serves                                            40 s of search
================ ============================================== ============= ===========================

equiv-3's pass holds with scan_en and test_mode at 0, from a reset of 3 clock ticks, with the 6 macros
compared at their pins and the 1,716 antenna diodes and the fillers left out.

Sign-off
--------

The whole sign-off run of top-22 started with the partition's abstract and GDS as built. Within its
first 21 minutes lock, design, size, placement, bench, structure, grid, antenna, crossings,
parasitics, electrical, corners, coverage, macros, exceptions, clocks, constrained, power, sdc, routing
and ir passed. slack, gatesim, equiv, rtl and mutants failed, and lvs could not judge the partition,
whose own sign-off report came 16 minutes after the top's lvs ran. The kit's extra rules then ran for
over half an hour in drc, and drc, levels and the checks after them had not ended when this record was
written. Each miss stands in signoff/pending, and the configuration now leaves the extra rules out, as
a release does for a design of over 10,000 cells.

=========================================== ===================================================
item                                        figure
=========================================== ===================================================
setup, functional, slow, on the top's paths -0.283 ns, 78 of 4614 endpoints
setup, scan outputs, functional             -3.737 ns (slow) to -1.409 ns (fast)
hold, every mode and corner                 met
electrical, antenna, routing, ir            met
=========================================== ===================================================
