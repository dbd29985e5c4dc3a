Final outline
=============

The netlist of these runs has 34,750 cells and 5,371 registers, a third
fewer than the first one, and the outline was set again from the
specification's 62% utilization: 1621.44 um by 1100 um.

Floorplan
---------

The six macros stand as rotated strips, three on each side, with their pins
facing the middle. On the west side the alignment buffer stands against the
west edge under the north edge (x 1.9 to 138.9 um), the first weight store on
the south edge (x 179.0 to 297.8 um) and the second under the north edge
(x 337.9 to 456.7 um); the east side is the mirror image. The channels
between neighbouring strips are 40 um wide, and rows stop 6 um short of every
strip, which leaves 28 um of rows at each pin edge for the read-data
registers. The centre between the inner strips is 708 um wide.

================================== ==================================
figure                             value
================================== ==================================
outline                            1621.44 x 1100 um
core area                          1,767,099 um2
macros                             475,933 um2
cells, as synthesized with scan    620,700 um2, 62.1% with the macros
cells, placed                      658,355 um2, 64.2%
cells, after the clock tree        686,596 um2, 65.8%
cells, finished                    691,110 um2, 66.0%
================================== ==================================

Timing
------

Placed and tree figures use estimated wires and are those that the flow
sees; routed figures are timed in OpenROAD on wires extracted with the
flow's rules, one session per mode, as sign-off does.

====================== ========= ======== ========= =========
stage, mode            setup WNS setup    hold slow hold fast
                       slow (ns) TNS (ns) (ns)      (ns)
====================== ========= ======== ========= =========
placed, functional     0.431     0
clock tree, functional 0.080     0        0.239     0.100
finished, functional   0.523     0        0.103     0.005
finished, scan shift   1.669     0        0.103     0.005
====================== ========= ======== ========= =========

The tightest setup paths after routing are the macros' read data into their
registers (``u_wstore.data``, ``u_align.element_0`` and ``element_1``), with
0.52 ns to spare; no logic path needs another pipeline stage at this netlist.
The tightest hold path is a scan shift path between two lane registers
(0.005 ns at the fast corner). Global routing left 54 tracks of overflow,
and the router reported no violation.

Not run
-------

Sign-off itself, power and IR drop, antenna checks beyond the router's, DRC
and LVS of the GDS, and a simulation of the scan chains were not run on these
layouts.
