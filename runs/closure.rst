Closure of both levels
======================

These runs took both levels from the layouts of the first full sign-off to the release layouts. Every figure
below is setup at the slow corner in the functional mode, timed with sign-off's extraction (the per-corner
extraction of the flows, which equals it, see "Extraction against sign-off"), unless a row says otherwise.

Port budgets by class
---------------------

The first full sign-off of the top failed by 0.294 ns over 32 endpoints on refi_data from u_ref_bcast into
u_part0. The partition's budget had given those inputs 1.35 ns, the top's register and its 2 mm of wire with
nothing to spare, and the partition's synthesis then took 4.5 ns for the reference adders behind the pins, since
its constraints allowed it. The budgets were derived again by class (*Konin-MRC partition port budgets*). The
partition met the new set in run part-budgets, as sign-off's slack check reads it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 85 s
   figures: period_ns=6.5104 setup_slack_ns=0.25648 hold_slack_ns=0.021398

The top on that partition (top-24) then missed by 0.133 ns at sign-off on the credit count from u_part0's
align_head, through inverters of 160 to 230 fF each, which the flow had not sized because its own extraction
read those wires at a quarter of sign-off's resistance (see "Extraction against sign-off").

Reset synchronizer
------------------

Placed by the tool, the reset synchronizer stood 0.8 mm from the west edge. In top-25 its reset reached u_part3
and cfg_ready through 20 buffers, and both missed (-0.64 and -0.82 ns by sign-off's extraction). The floorplan
now fixes both flops at the centre of the band, and the scan swap keeps them there.

Clock tree
----------

The tree builder takes its distance between buffers as a longest distance. At 100 um (taken as 151 um) it
built 41 levels along the strip, and the top's registers sat 4.6 ns behind clk. On the worst paths of top-26, 5%
variation on the branches that launch and capture do not share cost 0.44 ns: the worst endpoint moved from
-0.376 to +0.065 ns when the clock paths were timed without derates. Three trees were built on the same
placement (runs cts-a to cts-c) and judged at the clock tree stage on placement wires.

========= ========================================================= ========= ========= ========
run       tree settings                                             levels    partition top
                                                                              pins (ns) registers
                                                                                        (ns)
========= ========================================================= ========= ========= ========
top-26    distance 100 um, skew 0.1 ns, rule on half the levels     41        1.98      3.33
cts-a     distance 600 um                                           19        1.16      2.43
cts-b     distance 1200 um, sg13g2_buf_16 at the root               15        1.10      2.37
cts-c     no distance, rule on every level                          17        1.11      2.49
========= ========================================================= ========= ========= ========

The settings of cts-b were taken. Routed, with the same partition, its worst endpoint was -0.003 ns where top-26
had -0.376 ns, and the top's registers were at 3.0 ns instead of 4.6 ns. The partition's own tree was tried with
a distance of 600 um and a sg13g2_buf_16 root as well (run px-1); its registers came 1.53 ns after its pin, no
earlier than before, and its worst slack fell from +0.33 to +0.18 ns, so the partition keeps its tree.

Port buffers
------------

The flow puts the smallest buffer on every port, and later repairs leave these cells in place. At the top
cfg_data[2]'s buffer (sg13g2_buf_1) took 0.49 ns to drive 80 fF into the band, and in the partition pwr_data[1]
left with a 0.68 ns edge into the top's wire. Both levels now buffer their ports with sg13g2_buf_4, the driving
cell of the constraints.

ECO stage
---------

Each level now has an ECO stage after routing (flow/mrc_part/eco.tcl, flow/mrc_top/eco.tcl). A round extracts
the routed DEF as sign-off does, repairs setup in a session of the slow corner and hold in one of the fast
corner, and routes incrementally. Three faults were found on the way.

* repair_design on the routed top judged slew by estimated wires, found 177 violations where the extraction had
  none, and put 3,621 buffers into 3,449 nets. The worst setup fell from -0.18 to -0.63 ns (top-27). The ECO no
  longer calls it; it reports the limit violations on the extraction, and sign-off's electrical check judges them.
* The setup repair of top-28 stopped at -0.18 ns with 130% of the cell area free (RSZ-9933), held back by the
  price that the layout program puts on area against period. The top now sets a higher price of speed before
  the floorplan (tools/top_opt_config.tcl). In top-29 the repair still changed nothing at -0.24 ns, since the
  worst paths were adders that sizing alone could not mend (below).
* In the partition, sign-off's extraction left four loads of net3593 apart from their driver, and its
  parasitics check failed, although the router and sign-off's own trace found no open. Routed again on the same
  pins, or with the driver moved two sites, the net came out with the same wires. The ECO now lists such nets
  from the slow extraction (scripts/spef_opens.py) and takes their driver one drive strength up: after
  sg13g2_inv_1 became sg13g2_inv_2, the net extracted whole.

Synthesis of the top
--------------------

The power and partial-sum adders of top-29 were ripple chains of about 30 cells, 4.3 ns from the partition pin to
the register, and no repair after routing rebuilds them. Synthesized at high effort for speed, the top has 15,522
cells (15,695 before), its estimate meets the clock at 6.14 ns, and the routed top-30 had a worst endpoint of
-0.036 ns, rem_valid[0] into u_part0, after an ECO round that took it from -0.067 ns.

Remote inputs
-------------

On top-30 the top's registers, from which its input delays count, arrive 0.45 ns after the partitions'
registers. rem_valid[0] passes only a port buffer (0.12 ns) on its way to u_part0 and missed by 0.036 ns. The
partition had 0.43 ns in hand on its remote inputs, so their budget keeps 0.3 ns of the skew (3.1 ns in place of
2.8 ns).

Port buffers kept
-----------------

top-31, with the remote inputs' new budget and two ECO rounds at a setup margin of 0.1 ns, went from -0.156 ns
before the ECO to -0.026 ns after its first round and passed sign-off's slack check. Its electrical check failed:
four cfg_data ports drove a gate beside their buffer, which the repairs had hung there. The top now keeps every
port's own buffer in its repairs (tools/top_opt_config.tcl).

Rails over the tables
---------------------

The full sign-off of top-32 failed DRC (746 markers of M1.b, 8 of M1.e) and LVS (1,462 faults at the reciprocal
tables' edge): the floorplan had fixed the reset synchronizer's flops in ROW_22 before the rows were cut, the
cutter left that row whole across both tables, and its Metal1 rails ran over them. The router's last check had
reported the same four shorts. The synchronizer is now placed after the rows are cut (flow/mrc_top/rows.tcl), and
top-33 had no router marker.

One ECO round
-------------

On top-33 the ECO's first round took the worst setup from -0.028 to +0.013 ns, and its second round, whose
setup repair read as neutral on its estimate, left -0.173 ns on u_combine.sum_q_q[32] once the incremental route
had drawn the sum registers' wires anew. The top therefore makes one round, and top-34, identical to top-33 up
to the ECO, is the release layout: +0.013 ns setup by the flows' extraction, sign-off's slack and electrical
checks pass.

========= =========================================== ============ ============ ===========================
run       change                                      ECO before   ECO after    sign-off (slack, electrical)
                                                      (ns)         (ns)
========= =========================================== ============ ============ ===========================
top-24    budgets by class, scan at the tail           (no ECO)                 -0.133 ns, pass
top-25    as top-24, first ECO                         -0.816       -0.723
top-26    reset synchronizer at the centre             -0.366       -0.310       -0.391 ns, pass
top-27    tree distance 1200 um, port buffers          -0.183       -0.634
top-28    ECO without repair_design                    -0.183       -0.183
top-29    speed priced higher                          -0.244       -0.244
top-30    top synthesized at high effort for speed     -0.067       -0.036
top-31    remote inputs at 3.1 ns, two ECO rounds      -0.156       -0.019       pass, fail (port buffers)
top-32    port buffers kept                            -0.174       +0.101       pass, pass
top-33    synchronizer after the row cut                -0.028       -0.173       -0.171 ns
top-34    one ECO round                                 -0.028       +0.013       pass, pass
========= =========================================== ============ ============ ===========================

The ECO columns are the worst setup endpoint of the slow session by sign-off's extraction before the first round,
and on the extraction of the last round's result (for top-30 and earlier, of the final database). Runs cts-b and
px-1 are described above. Hold at the fast corner stayed above +0.08 ns in every run after its ECO.
