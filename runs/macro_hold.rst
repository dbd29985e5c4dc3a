Hold into the macros
====================

Run grid-rebuilt
----------------

The first routed partition met hold by the flow's own figures, but on
extracted wires, timed in OpenROAD as sign-off does, hold into the macros'
inputs failed at both corners (-0.490 ns slow, -0.198 ns fast)::

    u_align.g_remote[0].u_remote.stage[0][2]$_DFFE_PP_/CLK     0.379
    u_align.u_buffer_0.u_macro/A_DIN[2]                         0.615 data arrival
    u_align.u_buffer_0.u_macro/A_CLK                            0.404
    library hold time                                           0.383
    slack (VIOLATED)                                           -0.198

The macros ask for 0.33 to 0.38 ns of hold at the fast corner and 0.87 ns at
the slow one. The placement estimate that the flow repairs against leads the
wires at the macros' pins round the strips, so it puts 0.007 to 0.046 pF on
nets that extract at 0.002 to 0.012 pF, and the data path above is timed
about 0.2 ns slower than extraction shows. Hold repair therefore stopped
short.

Repair on extracted wires was tried after detailed routing. The router's
own repair of routed timing reported a hold slack of 0.081 ns and changed
nothing, and repair_timing after extract_parasitics fell back to the
placement estimate (EST-0328) and found no violation.

Run macro-hold
--------------

Two changes were made. Each macro's own clock buffer is now fed two tree
levels above the leaf of its nearest register, so the macro is clocked ahead
of its read-data registers; that alone moved hold to -0.433 and -0.172 ns and
setup to +0.494 ns. Then hold into the macros was given a margin of its own
in the flow, as a hold uncertainty on the macros' clock pins set after the
tree, so that repair against the estimate adds what extraction shows to be
missing. The margin is a flow setting; the committed constraints have none.

=============================== ============ =============== ===============
figure                          no margin    margin 0.35 ns  margin 0.5 ns
=============================== ============ =============== ===============
setup WNS, slow (ns)            0.494        0.488           0.510
hold, slow (ns)                 -0.433       -0.074          0.048
hold, fast (ns)                 -0.172       -0.039          0.004
hold buffers, tree and routing  289          787             848
=============================== ============ =============== ===============

Run hold-margin
---------------

A flow hold margin of 0.15 ns for all paths, in place of 0.1 ns, inserted
1,690 hold buffers instead of 954 and left the fast-corner hold slack at
0.000 ns on the same scan path, so the margin went back to 0.1 ns.

The fast-corner hold slack of the final run is 0.005 ns. It rests on the
flow's extraction rules in OpenROAD, as sign-off uses, but sign-off itself
was not run.
