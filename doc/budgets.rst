Konin-MRC partition port budgets
================================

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
sg13g2_buf_4 it drives) and 0.10 ns at the fast corner, and capture in a
scan flop with a setup time of 0.34 ns and a hold time under 0 ns.

Wire delay
----------

A run of the top's band is a Metal3 or Metal5 wire with a repeater every
0.5 mm. A chain of sg13g2_buf_8 repeaters placed 0.5 mm apart on Metal3,
timed at the slow corner with the platform's layer resistance and
capacitance, gave 0.443 ns per mm (Metal5 0.291 ns per mm). The measurement
is recorded in the runs under "Wire delay per millimetre". Sign-off's
extraction finds 12% more capacitance at the slow corner than those layer
values, so the budgets take 0.50 ns per mm.

Derivation
----------

The south pins are clustered about the middle of the edge, 574 to 697 um
from the partition's west side. At P0 and P3 every such pin lies 1.9 to
2.0 mm from the centre of the strip, and with 0.1 mm down into the band
each run is 2.0 to 2.1 mm, 1.05 ns at 0.50 ns per mm. The two end
partitions are mirror images in distance, so every figure below holds at
both of them.

A port is classed by what stands at its pin on each side. Where one side has
only a register at the pin (a flop and its buffer, or a flop behind one to
three gates), the budget leaves that side about 1.5 ns and gives the other
side the rest of the period. Where both sides have logic, the period is
split by their estimated delays, with the spare time shared between them.
The period less the setup uncertainty is 6.31 ns.

Each side's estimate at the slow corner is built from these parts.

=============================================== ======
part                                            (ns)
=============================================== ======
top register, clock to output with sg13g2_buf_4 0.40
setup time of a scan flop (sg13g2_sdfrbpq_1)    0.34
run to the centre of the strip, 2.1 mm          1.05
input buffer and up to 0.5 mm inside the        0.37
partition
=============================================== ======

================== ============================= ======== ========== ======== ========
class              ports                         top      partition  budget   margin
                                                 estimate estimate   (ns)     top /
                                                 (ns)     (ns)                partition
                                                                              (ns)
================== ============================= ======== ========== ======== ========
input, register at pcfg_*, align_commit,         1.45     1.16       4.5      3.05 /
the pin            align_past, refi_valid,                                    0.65
                   refi_carrier
reference element  refi_data                     1.45     1.96       3.0      1.55 /
                                                                              1.35
credit loop        align_go, align_join,         1.45     3.74       2.1      0.65 /
inputs             align_arm                                                  0.47
reset              rst_n                         1.90     2.20       2.8      0.90 /
                                                                              1.31
output, register   align_adv, align_active,      3.90     0.80       4.8      0.90 /
at the pin         align_pend, align_ready,                                   0.71
                   align_passed, align_head,
                   refo_*, psum_*,
                   pwr_*, pcfg_joined,
                   pcfg_misaligned, pcfg_skipped
================== ============================= ======== ========== ======== ========

The partition's estimate for a register input is the input buffer and wire,
up to three gates (0.45 ns) and the setup time. The reference element goes
into a 16-bit adder of each lane (1.25 ns). The credit loop inputs pass 19
levels of the alignment control to the read pointer, which the partition
built to meet its budget with 0.47 ns to spare, its capture clock 0.25 ns
ahead of the mean included; their budget lets the partition keep that and
gives the top 0.65 ns over its register and run. The reset leaves the synchronizer at the
centre of the band through the test-mode multiplexer (0.26 ns) and the
band's repeaters, and in the partition drives 3,340 flops through a buffer
tree (1.6 ns) to their recovery check (0.26 ns). An output register's
partition estimate is its clock to output, a buffer and up to 0.5 mm to the
pin. On the top side the largest logic behind an output is the credit count
of the alignment control and the adder of the four partial sums, about
2.5 ns each after the run.

The set written into the constraints is:

====================================== ========== ========== ========== ==========
ports                                  input max  input min  output max output min
                                       (ns)       (ns)       (ns)       (ns)
====================================== ========== ========== ========== ==========
remote streams (rem_*)                 3.1        0.0        2.8        0.0
configuration, align_commit,           4.5        0.1
refi_valid, refi_carrier
reference element (refi_data)          3.0        0.1
credit loop (align_go, align_join,     2.1        0.1
align_arm)
reset (rst_n)                          2.8        0.1
alignment, reference, partial sum,                           4.8        0.0
power and status outputs
scan inputs (scan_en, test_mode,       1.35       0.0
scan_in) in functional mode
scan outputs (scan_out) in functional                        1.15       0.0
mode
every port in scan shift               7.2        0.0        7.2        0.0
====================================== ========== ========== ========== ==========

Exceptions
----------

The rem_* ports connect straight to the top's north ports above them, so
their budget is the top's 2.6 ns plus 0.2 ns for the top's port buffer and
at most 50 um of wire, and not a share of the period. The top's input delay
counts from the mean arrival at the top's registers. On rem_valid[0]'s path
of the routed strip the late arrival at that reference and the early arrival
at u_part0's registers lay 0.45 ns apart at the slow corner, 0.14 to 0.17 ns
of it skew and the rest variation, so the inputs keep 0.3 ns of it and are
budgeted at 3.1 ns. The scan controls and
scan inputs come from the top's west-edge ports or the previous partition's
scan output, not from a register, so their minimum is the top's 0.0 ns. In
functional mode the scan outputs are held low by scan_en. The layout flow
leaves scan_en free, and the scan outputs then leave the lockup latches half
a period late, so they are given only the top's share of 1.15 ns, its wire
and setup time. In scan shift every port is given the top's 5.0 ns plus the
longest run, from the west edge of the strip to the far end of P3 (4.70 mm,
2.11 ns), rounded up to 7.2 ns.

Minimum delays
--------------

A minimum delay is taken from the nearer of the two middle partitions with
no wire, from the top's register at the fast corner (0.10 ns clock to
output), so inputs that come from a register get 0.1 ns and outputs 0.0 ns.

Dependence on the outline
-------------------------

The runs grow with the partition's width, and the constraints are derived
again whenever the outline changes. For the two-lane outline, 1621.44 um wide
in a strip of 6.58 mm, the same method gave runs of 2.61 to 2.66 mm, input
maxima of 1.60 ns and 7.7 ns in scan shift. For the first estimate of the
outline, 1340.16 um wide in a strip of 5.45 mm, it gave runs of 2.19 to
2.24 mm, input maxima up to 1.41 ns and 7.23 ns in scan shift.
