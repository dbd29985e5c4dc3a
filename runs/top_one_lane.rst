Top on the one-lane partition
=============================

top-6 to top-9 placed the top on the one-lane partition and routed the band globally, without a clock
tree, to find the congestion before anything else. The partition's routed abstract was not built yet, so
these runs used a stand-in of 1260.48 x 1100 um made from the two-lane abstract: its lane-1 pins dropped,
its south pins laid again by the partition's pin rule and its timing views kept. The strip was 5132.64 um
wide.

With one lane the overflow fell from 87,934 to 36,934 gcell edges, but the band still did not route. The
report put the tightest area right above the west table, and the cut profile of the placed design showed
why.

::

    [INFO GRT-9011] Tightest area (2246.4, 158.4) (2275.2, 187.2) um: 551% of what detailed routing can fill
    cut profile: 1300:356 1600:433 2000:607 2400:562 2600:508 3000:523 3900:511 4500:289 4700:98 4800:0

The tables stood beside the centre, 119 um high in a band of 159 um, where 530 to 607 wires cross. Above
them Metal3 had 35 um of height. At the east end of the strip fewer than 170 wires cross, so top-7 moved
both tables there, side by side, and the overflow fell to 21,483 edges. It then lay along the whole
centre third of the band, on Metal3 and Metal5 alike, at a Metal3 use of 82%.

At that point the band was short of horizontal tracks, not of room for cells. The router kept half of
Metal3 and 15% of Metal5 for the cells' own wiring, which leaves 3.2 tracks per micron of band height,
against the 607 wires of the widest cut. top-8 kept 30% and 10% (3,278 edges), top-9 added two rows to
the band (166.32 um, 2,082 edges) and a share of 20% on Metal3 left 501. Keeping 15% of Metal3 and 5% of
Metal5 left 9 (top-13, on the placement of top-11, whose band has no cells in its top row). A lower
placement density (0.45 for 0.55) gained 30 edges of 444 and cost 0.17 ns of
setup, and was not kept.

================================ ========== ========== ========== ========== ==========
figure                           top-4      top-6      top-7      top-9      top-13
================================ ========== ========== ========== ========== ==========
lanes                            2          1          1          1          1
band (um)                        158.76     158.76     158.76     166.32     166.32
tables                           centre     centre     east end   east end   east end
Metal3 / Metal5 kept             50 / 15%   50 / 15%   50 / 15%   30 / 10%   15 / 5%
overflow (gcell edges)           87,934     36,934     21,483     2,082      9
setup WNS placed (ns)            -0.352     +0.268     +0.112     +0.387     +0.397
================================ ========== ========== ========== ========== ==========

The half sums P0+P1 and P2+P3 under the second and third partitions, as the plan draws them, would take
about 120 wires off the widest cut. They need an RTL change (mrc_combine's total_i and total_q split into
two modules of their own, kept by synthesis, and placed in regions), which was not made: with one lane
the band routes without it.
