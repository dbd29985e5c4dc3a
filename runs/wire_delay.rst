Wire delay per millimetre
=========================

The port budgets need the delay of a repeated wire in the top's band at the
slow corner. It was measured with ``make wire-delay``, which places two
chains of sg13g2_buf_8 repeaters, of 8 and 16 stages, with one repeater every
0.5 mm, estimates their wires on one layer with the platform's resistance and
capacitance, and times them with the slow-corner Liberty. The difference
between the two chains is eight stages of repeated wire.

======= ================= ==============
layer   repeater spacing  delay (ns/mm)
======= ================= ==============
Metal3  0.5 mm            0.443
Metal5  0.5 mm            0.291
======= ================= ==============

A sweep of the spacing from 0.15 to 0.7 mm with sg13g2_buf_4, buf_8 and
buf_16 showed the delay per mm falling as the spacing grows, to 0.36 ns/mm on
Metal3 with buf_16 every 0.7 mm. The budgets use 0.45 ns/mm, the Metal3
figure for buf_8 every 0.5 mm rounded up, since the top's buses run on both
Metal3 and Metal5 and a repeater every half millimetre leaves room for the
band's cell rows.

The measurement leaves out coupling between neighbouring bus wires and any
detour, which the rounding covers only in part.
