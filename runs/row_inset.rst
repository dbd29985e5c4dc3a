Rows inside the strip's outline
===============================

The top's core was its die, so the cell rows ran up to the south and north edges. The rails of the outer rows
lay on the edges, and the via stacks that feed them and the TopMetal1 straps over the stacks reached 0.63 um
past the outline (y -0.63 to 1278.27 um for a height of 1277.66 um). The cells of those rows also draw their
own rails 0.22 um beyond their outline. The strip's LEF carried the same shapes, so an abutting block could
meet the top's supply metal beyond the edge.

The rows now keep 0.84 um inside both edges (TOP_ROW_INSET). That is two Metal1 pitches, so the cells' pins
stay on the horizontal tracks, and more than the 0.63 um of the via stacks. The floorplan snaps the core to
whole rows from the die's origin, which would have lost a row at either edge, so flow/mrc_top/floorplan.tcl
makes the core and its rows again from the inset.

Run top-35 kept the band at 166.32 um and the north margin at 11.34 um. The rails next to the partitions
then lay 2.94 um below and 0.82 um above their edges, and the grid put one via stack on each of them in place
of 133, since the TopMetal1 straps end short of the partitions. Sign-off's IR check failed::

    fail drop/VDD: 6.3902 % (at most 1), 76.7 mV at _17863_ (481.681, 163.046)
    fail drop/VSS: 1.4134 % (at most 1), 17 mV at hold17425 (147.078, 1270.71)

Run top-36 grows the band to 167.16 um and the north margin to 12.16 um, so that those rails keep the 3.78 and
3.76 um from the partitions that they had before. The band keeps its 43 rows and the north margin its two, the
strip is 5172.96 x 1279.32 um (6.618 mm2, 4.04 to 1), and the strip's LEF lies within y 0 to 1279.32 um.
The floorplan check passes 22 of 22.

======================= ================ ============ ============
figure                  release layout   top-35       top-36
======================= ================ ============ ============
strip height (um)       1277.66          1277.66      1279.32
shapes past the outline 407 wires        0            0
setup, func slow (ns)   +0.065           +0.103       +0.106
hold, func fast (ns)    +0.098           +0.102       +0.096
IR drop VDD             0.057%           6.39%        0.061%
======================= ================ ============ ============

The figures of top-35 and top-36 are from sign-off runs edge1 and edge2, each with --only slack, clocks,
electrical, routing, antenna, placement, grid, ir and macros. All of these passed on top-36. DRC, LVS and
the other checks did not run on these layouts, and both runs use the release partition.
