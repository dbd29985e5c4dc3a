Read-data registers and macro clocks
====================================

Macro read data appears 5.5 to 5.6 ns after the clock at the slow corner, so
each output of a macro must reach its register with little more than the
register's setup time to spare.

Run full-outline
----------------

Timing-driven placement pulled the read-data registers towards the lanes
in the middle of the partition, up to 540 um from their macro pins::

    u_align.u_buffer_1.u_macro/B_DOUT[9] (RM_IHPSG13_2P_256x32_c2_bm_bist)  5.574
    rebuffer7096/X (sg13g2_buf_2)                        0.486  6.059
    slack (VIOLATED)                                            -0.463

After global placement, every register that a macro output drives, with any
buffer in between, is now moved to the pin, on the first rows beside the strip,
before legalization. Setup is also repaired once on the legal placement.
Placed WNS went from -0.476 to -0.005 ns.

Run read-registers
------------------

The macros' clock pins are taken off the clock net while the tree is built
and joined to the register tree afterwards. They first joined the leaf net of
the nearest register with room under the fanout limit of 8. With leaves of 8
registers, the nearest leaves were full, and the pins landed on leaves far
away or on the root::

    clock network delay (propagated)   3.051   (macro, remote 2 weight store)
    clock network delay (propagated)   1.746   (its read-data register)
    slack (VIOLATED)                  -1.369

Run clock-leaves
----------------

Leaves of at most 6 registers left room on the nearest leaf, and WNS after
the tree rose to -0.301 ns. The remaining misses were still read data: the
macro pin sat at the end of a leaf wire and was clocked 0.2 ns after its
registers, and a pair of inverters that repair had put between pin and
register kept the register away from the pin::

    clock network delay (propagated)   1.624   (macro)
    clock network delay (propagated)   1.425   (register)
    slack (VIOLATED)                  -0.065

Run macro-clock
---------------

Each macro now gets a clock buffer of its own at its clock pins, fed from the
tree level above the leaf of its nearest register, and the placement of read
registers follows the read data through buffers and inverters. Leaves went
back to 8 registers.

=============================== ============== ============= =============
figure                          read-registers clock-leaves  macro-clock
=============================== ============== ============= =============
placed setup WNS (ns)           -0.005                       0.214
setup WNS after the tree (ns)   -1.456         -0.301        0.188
setup TNS after the tree (ns)   -221.5         -1.785        0
hold after the tree, slow/fast  0.125 / 0.050  0.157 / 0.080 0.151 / 0.099
=============================== ============== ============= =============

These hold figures rest on estimated wires; "Hold into the macros" shows what
extraction found.
