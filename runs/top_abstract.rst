Top on the partition's abstract
===============================

top-5 is the first placement of the top with the partition's own abstract in place of the estimate. The
abstract is 1845.12 x 1100 um, so the strip grows to 7471.20 x 1270.10 um, 9.489 mm2, and the floorplan check
fails on the outline area. Every other item of the check passes: channels of 30.24 um, aspect 5.88 to 1, pin
sides, remote order, keep-outs, table orientation and 1926 scan flops in eight stitched segments.

The placed design misses setup by 0.352 ns at the slow corner. The worst paths end at the four-way lane sums
at the centre, whose inputs come from the end partitions 3.7 mm away.

::

    u_combine.sum_i_q[31]$_DFF_P_/D (sg13g2_sdfrbpq_2)    5.945    6.298   -0.352 (VIOLATED)

Before the scan constraints of the flow were set, the worst paths were the scan outputs (-3.77 ns, from
u_part3's lockup latches to the west edge) and u_part3's scan_en (-2.59 ns). In the functional mode neither
is read, and scan shift times them at 20 ns, so the flow's constraints drop their setup checks and keep
their hold repair. The sign-off constraints still time the scan outputs in the functional mode.

================================ ============ ============
figure                           top-2        top-5
================================ ============ ============
partition outline (um)           1340 x 1100  1845 x 1100
strip (um)                       5450.88 x    7471.20 x
                                 1270.10      1270.10
setup WNS placed (ns)            +0.010       -0.352
band utilization                 42%          30%
================================ ============ ============

The clock tree, routing and final steps were not run on this abstract.
