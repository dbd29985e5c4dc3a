Partition port budgets
======================

The four partitions stand in a row along the north edge of the strip, all in
the same orientation, so one set of port delays in the partition's
constraints serves every instance. The set is derived here for the partition
outline in use and is valid in all four placements.

Method
------

A maximum delay is taken from the farther of the two end partitions (P0 and
P3) at the pin's own offset along its edge, since the top's central logic is
reached over the longest run from there. A minimum delay is taken from the
nearer of the two middle partitions (P1 and P2) with no wire at all, so hold
is repaired inside the partition for its shortest placement. All delays count
from the mean clock arrival at the partition's registers.

Every south-edge port is budgeted as a run between its pin and the centre of
the strip, plus 0.1 mm down into the top's band. Top registers launch with a
clock-to-output of 0.40 ns at the slow corner (sg13g2_dfrbpq_1 and the
sg13g2_buf_4 it drives) and 0.10 ns at the fast corner, and capture with a
setup time of 0.20 ns and a hold time under 0 ns.

Wire delay
----------

A run of the top's band is a Metal3 or Metal5 wire with a repeater every
0.5 mm. A chain of sg13g2_buf_8 repeaters placed 0.5 mm apart on Metal3,
timed at the slow corner with the platform's layer resistance and
capacitance, gave 0.443 ns per mm (Metal5 0.291 ns per mm). The budgets use
0.45 ns per mm. The measurement is recorded in the runs under "Wire delay
per millimetre".

Derivation
----------

The south pins are clustered about the middle of the edge, in the order of
the table. The offsets below are those of the outline in use, 1270.56 um wide,
in a strip of 5.17 mm whose centre lies 2.586 mm from its west end.

======================= ============= ========= ========== ========== ===========
interface               offset (um)   run (mm)  wire (ns)  input max  top's share
                                                           (ns)       of output
                                                                      (ns)
======================= ============= ========= ========== ========== ===========
reset and scan inputs   574 to 579    2.11      0.95       1.35
configuration inputs    580 to 594    2.11      0.95       1.35
status outputs          595 to 600    2.09      0.94                  1.14
alignment inputs        601 to 602    2.09      0.94       1.34
alignment outputs       603 to 608    2.08      0.94                  1.14
reference inputs        608 to 625    2.08      0.94       1.34
reference outputs       626 to 642    2.06      0.93                  1.13
lane partial sums       642 to 677    2.09      0.94                  1.14
power partials          678 to 691    2.11      0.95                  1.15
scan outputs            692 to 695    2.11      0.95                  1.15
======================= ============= ========= ========== ========== ===========

An input's maximum delay is the clock-to-output plus the wire, and the
largest of them is taken for every input. An output's share for the top is
the wire plus the setup time. The budget gives the top two thirds of the
period, which leaves it 3.1 ns or more for its own logic, such as the adders
of the partial sums.

The set written into the constraints is:

====================================== ========== ========== ========== ==========
ports                                  input max  input min  output max output min
                                       (ns)       (ns)       (ns)       (ns)
====================================== ========== ========== ========== ==========
remote streams (rem_*)                 2.8        0.0        2.8        0.0
alignment, reference, configuration,   1.35       0.1        4.3        0.0
partial sums, power, reset (rst_n)
scan inputs (scan_en, test_mode,       1.35       0.0
scan_in) in functional mode
scan outputs (scan_out) in functional                        1.15       0.0
mode
every port in scan shift               7.2        0.0        7.2        0.0
====================================== ========== ========== ========== ==========

The rem_* ports connect straight to the top's north ports above them, so
their budget is the top's 2.6 ns plus 0.2 ns for the top's port buffer and
at most 50 um of wire. The scan controls and scan inputs come from the top's
west-edge ports, not from a register, so their minimum is the top's 0.0 ns.
In functional mode the scan outputs are held low by scan_en. The layout flow
leaves scan_en free, and the scan outputs then leave the lockup latches half a
period late, so they are given only the top's share of 1.15 ns, the largest
in the table above. In scan shift every port is given the top's 5.0 ns plus the
longest run, from the west edge of the strip to the far end of P3 (4.70 mm,
2.11 ns), rounded up to 7.2 ns.

Dependence on the outline
-------------------------

The runs grow with the partition's width, and the constraints are derived
again whenever the outline changes. For the two-lane outline, 1621.44 um wide
in a strip of 6.58 mm, the same method gave runs of 2.61 to 2.66 mm, input
maxima of 1.60 ns and 7.7 ns in scan shift. For the first estimate of the
outline, 1340.16 um wide in a strip of 5.45 mm, it gave runs of 2.19 to
2.24 mm, input maxima up to 1.41 ns and 7.23 ns in scan shift.
