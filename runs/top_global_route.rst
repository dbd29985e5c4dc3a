Top global route
================

The top (top-3 and top-4) was placed and given a clock tree on the estimated partition outline, and global
routing then stopped with congestion. top-3 had the reciprocal tables 400 um either side of the centre,
top-4 has them beside the centre with the south ports between them.

::

    Metal3          148970        142796           95.86%            19 /  0 / 49362
    Metal5          249552        187484           75.13%            11 /  0 / 31175
    [INFO GRT-9011] Tightest area (2995.2, 158.4) (3024.0, 187.2) um: 533% of what detailed routing can fill
    [WARNING GRT-1285] 1272 nets must cross the edge of the area from (1699.2, 0.0) to (3009.6, 1270.1) um,
    but at these settings the router counts 827 tracks across it

The band is 158.76 um high. Across it, Metal3 and Metal5 offer 378 tracks each, and the router keeps half of
Metal3 and a sixth of Metal5 for the cells' own wiring, so a cut of the band carries about 510 long wires.
The RTL adds the four partial sums of each lane in one step at the centre (mrc_combine), and the placer puts
the whole adder there, so nearly every lane sum and power partial of two partitions crosses the cut beside
the centre. Where a table stands, Metal3 has only the 35 um above it, and the cut carries about 330.

======================================== ========= =========
figure                                   top-3     top-4
======================================== ========= =========
tables, distance of inner edge (um)      400       60
overflow (gcell edges)                   92,273    87,934
Metal3 usage                             97%       96%
tightest area                            633%      533%
setup WNS after the tree (ns)            -0.569    -0.535
clock skew of the stock tree (ns)        0.984     0.969
======================================== ========= =========

A band of more than about 220 um would carry these wires, and it does not fit the specification's 7 mm2.
The wires fit the band as it is if the half sums P0+P1 and P2+P3 are built, and placed, under P1 and P2, as
the plan intends. That needs the half sums as modules of their own, kept by synthesis, so that the placement
can put them in regions under those partitions. Detailed routing, the final database and the GDS were not
reached, and the miss stands in signoff/pending.
