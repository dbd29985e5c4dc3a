Top clock trunk
===============

These runs built a clock trunk of the top's own in place of the tree builder's, on the placed database of the
release layout top-34, and judged it against that layout. None of them was clearly better, so the flow keeps
the tree builder's tree and nothing of the trunk was committed to the flow.

Tree of the release layout
--------------------------

The tree builder's tree already shares a trunk from clk to the centre of the strip: four cells along the band
bring the clock to x = 2593 um in 1.07 ns at the slow corner, and every branch starts there. The partitions'
clock pins follow at 1.90 to 2.01 ns and the top's registers, behind chains of small buffers that stand in for
the partitions' insertion delay, at 3.87 to 3.98 ns.

The cost of the 5% derates on the clock paths was measured on sign-off's parasitics of top-34 (run trunk-base,
whose slack equals that of the release run top-34, full). Each class below was timed once with the committed
derates and once with the clock paths' derates set to 1, at the slow corner in the functional mode.

=========================== ============ ================ ==========
class of path               worst slack  without clock    cost
                            (ns)         derates (ns)     (ns)
=========================== ============ ================ ==========
top to top                  +0.065       +0.102           0.037
partition to top            +0.087       +0.260           0.173
top to partition            +0.072       +0.211           0.139
input port to partition     +0.144       +0.421           0.277
input port to top           +0.067       +0.438           0.371
=========================== ============ ================ ==========

The worst path of top-34 lies within the combiner (sum_q_q[10] to high_q[34]), shares the tree up to 3.58 ns,
and pays 0.037 ns. The 0.37 ns lies on the input ports (rst_n, cfg_data). Their delays count from the mean
arrival at the port registers, so the reference and the capturing register share no credit however the tree
is drawn, and a trunk can recover that cost only through latency, at about 0.1 ns for each nanosecond it
removes. A path between a partition and the top's logic pays 5% of the branch from the centre to the
partition's pin (0.85 ns) and of the branch to the top's register (2.84 ns), and the second branch can be no
shorter than the first plus the partition's own insertion of 1.66 ns.

Trunk
-----

A script hooked before the tree builder placed sg13g2_buf_16 cells along the second row below the partitions,
found by query from the clock's source and the partitions' clock pins: a root at the clk port, a repeater halfway
to the centre between the middle pins, and a centre cell whose net the tree builder built on
(clock_tree_synthesis -clk_nets). On that net hung the top's registers and tables and two arm cells, each
driving 1300.8 um to a hub halfway between a pair of pins, and each hub drove its two pins over 650.4 um, so
that every pin stood the same wire and cells from the centre. The trunk's nets had twice the width and spacing
on Metal3 to Metal5 and were left alone by repair. Since the arms stood on the builder's net, the builder
counted their cells and the partitions' insertion behind them and delayed the top's registers to match; at
the tree, on placement wires, the registers of both levels lay within 0.07 ns.

============ ===================================================================================================
run          trunk
============ ===================================================================================================
trunk-1      as above, five trunk cells and the tree builder's root cell from the port to each pin
trunk-2      cells at most 651.4 um apart, and a cell under each pin that drives the pin alone (14 cells)
trunk-3      trunk-1 with the rule's spacing left at the layers' own
============ ===================================================================================================

Each run went from the tree through routing, the ECO round and the final stage on the placement of top-34,
with the placed database held (make -o), and was then judged by sign-off's slack, clocks, electrical, routing
and antenna checks (trunk-3 by slack alone).

Results
-------

=================================== ============== ============== ============== ==============
figure (slow corner unless named)   top-34         trunk-1        trunk-2        trunk-3
=================================== ============== ============== ============== ==============
sign-off setup, func                +0.065         +0.041         +0.075         +0.014
sign-off hold, func fast            +0.098         +0.100         +0.070         +0.107
sign-off hold, shift fast           +0.098         +0.100         +0.070         +0.107
sign-off hold, func slow            +0.423         +0.392         +0.283         +0.386
worst path, func                    combiner adder remote input   config input   combiner adder
partition clock pins (ns)           1.90 to 2.01   1.64 to 1.68   1.99 to 2.01   1.61 to 1.66
slew at the pins (ns)               0.086 to 0.106 0.163 to 0.217 0.038 to 0.040 0.163 to 0.221
top registers, late (ns)            3.87 to 3.98   3.62 to 3.71   3.83 to 4.05   3.58 to 3.73
partition registers less top mean   -0.24 to -0.34 -0.28 to -0.35 -0.34 to -0.36 -0.30 to -0.37
clock latency by sign-off (ns)      3.724          3.503          3.787
top to top                          +0.065         +0.103         +0.081         +0.014
partition to top                    +0.087         +0.139         +0.152         +0.111
top to partition                    +0.072         +0.152         +0.130         +0.088
input port to partition             +0.144         +0.041         +0.088         +0.090
input port to top                   +0.067         +0.061         +0.075         +0.107
hold buffers at global route        82             440            236            440
electrical, clocks, routing         pass           pass           pass
antenna                             pass           pass           fail, 1 net
flat timing, worst partition port   +0.072 setup   +0.138 setup
                                    +0.068 hold    +0.100 hold
=================================== ============== ============== ============== ==============

The arrivals are scripts/clock_arrivals.tcl on sign-off's parasitics (trunk-3 on the flow's extraction, which
equals it). The classes are worst slacks in ns, timed as in the first table. Flat timing passed in both modes at
both corners for top-34 and trunk-1; it was not run for trunk-2 and trunk-3.

The trunk did what it was built for on the paths between the partitions and the top: their clock derates cost
0.148 ns in trunk-1 against 0.173 ns, and both classes gained 0.02 to 0.08 ns in every run. It did not reach the
classes that hold the worst path. The band's Metal5 is filled by the partition buses, so the router took each
wide net through a stair of jogs, 48 vias on the 1288 um net into the centre, which extracted at 0.43 ns for that
stage. Those vias come to 960 ohm at sign-off's 20 ohm a via, against 330 ohm for the wire itself at twice the
width. The pins came at 1.64 ns and not at the 1.34 ns estimated at the tree, the latency fell by 0.22 ns, and
the input ports' derate cost by 0.02 ns. Global routing estimated the trunk later still (pins at 1.83 to
1.89 ns), and its hold repair put delay cells on the remote inputs, whose setup slack they took once extracted
(trunk-1, timed on sign-off's parasitics):

.. code-block:: text

      0.003    6.282 v rem_data[237] (in)
      0.101    6.383 v input2130/X (sg13g2_buf_1)
      0.273    6.656 v hold15159/X (sg13g2_dlygate4sd1_1)
      0.001    6.657 v u_part1/rem_data[77] (mrc_part)
               0.042   slack (MET)

Sign-off's slack and clocks checks on trunk-1 read:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.041069 ns (at least 0), rem_data[358] to u_part2/rem_data[38]
   port_skew/func/slow_1p08V_125C/clk  0.058948 ns (at most 0.5), u_cfg.recip_write$_DFFE_PP0P_/CLK at 3.444, mean 3.503

The cell under each pin of trunk-2 sharpened the partitions' edge and halved the hold buffers, but the four more
cells on each way to a pin put the pins back at 2.0 ns. Its setup (+0.075 ns) was the best of the four, with hold
0.028 ns lower and an antenna fault on net4885 into u_part3/refi_data[24] (ratio 257, limit 200). trunk-1 and
trunk-3 routed their trunks alike (pins within 0.03 ns) and still ended 0.027 ns apart at sign-off, their worst
paths in different classes, so a difference of some 0.03 ns between two runs is the flow's own scatter. Against
top-34 the three trunks gave +0.041, +0.075 and +0.014 ns, a mean of +0.043 ns against +0.065 ns.

Not checked
-----------

DRC, LVS, IR drop, power, equivalence, the gate-level and scan simulations and the rest of a full sign-off were
not run on any trunk layout, nor the typical corner beyond sign-off's slack. trunk-3 had only the slack check.
A trunk routed on straight Metal5 tracks, before the bus wires, was not tried, since the flow has no step that
routes some nets first. The floorplan with the core inset at the north and south edges was not used.
