Partition outline
=================

The first layout of the synthesized partition (47,633 cells, 5,977
registers) used the plan's outline of 1340.16 um by 1100 um. After placement
the standard cells and macros filled 88.6% of the core, against the
specification's 62%.

Run plan-outline
----------------

The worst setup paths at the slow corner were the scan outputs and the
estimation product of lane 1::

    scan_out[0] (output)                            2.01    4.38   -2.37 (VIOLATED)
    lane[1].u_lane.estimate_i[30]$_DFF_P_/D         5.94    6.87   -0.93 (VIOLATED)

The scan outputs are driven by the lockup latches, which open on the falling
edge, so they reach the pin about 4.4 ns after the rising edge. In functional
mode they feed only scan inputs, which that mode deselects, so their output
budget in functional mode is 0 ns; scan shift keeps its own budget. The
estimation product computes two 16 by 16 products and their sum in one
cycle (``estimate_re`` and ``estimate_im`` in the lane), about 30 levels of
logic on the crowded rows.

Run full-outline
----------------

The outline was widened to 1845.12 um, which gives 62% with the scan flops
in. The estimation path then met timing, and the worst paths became the
macro read data and the lanes' combining product::

    lane[0].u_lane.product_i[25]$_DFF_P_/D          5.96    6.43   -0.48 (VIOLATED)
    u_align.element_1[9]$_DFF_P_/D                  5.79    6.26   -0.46 (VIOLATED)

These are taken up in "Read-data registers and macro clocks".

========================= ============== ===============
figure                    plan outline   full outline
========================= ============== ===============
outline (um)              1340.16 x 1100 1845.12 x 1100
utilization after placing 88.6%          65.2%
setup WNS (ns)            -0.929         -0.476
setup TNS (ns)            -47.7          -14.5
========================= ============== ===============

The slacks in the table are those with the scan-output budget of 0 ns.
