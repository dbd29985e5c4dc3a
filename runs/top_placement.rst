Top placement
=============

The first placement of the top (top-1) used the project's RTL, its constraints and the estimated partition
outline of 1340 x 1100 um. It missed setup by 5.55 ns at the slow corner, with ideal clocks and wires from
the placement.

The report showed three causes.

* The worst paths ran from rst_n through the reset synchronizer's test bypass to the RECIP and status
  registers and to cfg_ready. The layout flow reads the functional constraints with both scan controls
  free, so the bypass, which only scan test uses, was timed at the functional period. The flow's own
  constraints (flow/mrc_top/flow.sdc) now hold test_mode at 0 and leave scan_en free.
* The placement was not driven by timing, and no setup repair ran before the clock tree. The module
  registers were spread along the 5.45 mm band (u_out_merge at the west end, u_cfg 3.5 mm east of it).
  Timing-driven global placement and a setup repair after detailed placement were added.
* The buffers of the 672 remote ports were legalized into the band, 1.1 mm below their pins, and every
  remote wire ran down and back up again. The row cutter had removed the north margin's rows above the
  partitions. The rows of the margin are now restored after the cut.

::

    u_combine.lookup_power[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    5.952    8.154   -2.202 (VIOLATED)
    rem_data[0] -> input1809 sg13g2_buf_2 A 104.16 154.98

========================================= ========= ===========
figure                                    top-1     top-2
========================================= ========= ===========
setup WNS (ns)                            -5.548    +0.010
setup TNS (ns)                            -4182.6   0.000
hold WNS before the tree (ns)             -0.009    -0.089
remote nets longer than 300 um            1176      0
band utilization                          40%       42%
========================================= ========= ===========

The hold figures are taken with ideal clocks and are repaired after the tree.
