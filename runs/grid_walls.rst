Walls in the power grid
=======================

Run grid-walls
--------------

The first grid had Metal5 straps over the rows, laid on a VDD rail and the
VSS rail above it and joined to those rails along their whole length, with
TopMetal1 straps every 15 um. Global routing failed::

    [WARNING GRT-1285] 1486 nets must cross the edge of the area from (0.0, 7.2) to
    (1845.1, 504.0) um, but at these settings the router counts 211 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

    Layer    Resource   Demand   Usage   Congestion
    Metal2   103168     61853    59.95%  8604
    Metal4   311014     122685   39.45%  10994

Nearly all of the 21,000 tracks of overflow were vertical, spread over the
whole partition. The via stacks that join a Metal5 strap to the rail under it
run along the full width of the partition, so each Metal5 pair walls off
Metal2 to Metal4 from one side of the partition to the other; the line at
504 um is one of them.

The Metal5 straps were taken off the rows. The core grid is now Metal1 rails
and TopMetal1 straps every 15 um, over the strips too, and each strip has a
grid of its own with via stacks from its Metal4 bars to the TopMetal1 straps
and Metal5 straps across it. Metal5 straps kept between the rails, without
joining the rails, had failed earlier in pdngen's channel repair (PDN-0179),
since the via stacks of the rails beside each strap were lost.

Run grid-rebuilt
----------------

============================= ============ =============
figure                        grid-walls   grid-rebuilt
============================= ============ =============
global route overflow         21,000       66
router violations             not routed   0
============================= ============ =============

The grid passes check_power_grid on VDD and VSS, macro pins included. The
current in the straps was only estimated, from a vectorless power estimate of
125 mW at the typical corner, and static IR drop was not analysed.
