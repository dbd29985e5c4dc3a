Strip Liberty with the late derate
==================================

The hand-off views of release 1.0 hold a Liberty model of the strip (mrc_top with its four partitions) and of the
partition alone at each corner, written by ``make handoff`` in one session a corner. Sign-off times both levels on
extracted parasitics with 5% on-chip variation, a late derate of 1.05 and an early derate of 0.95 on cells and
wires (*Konin-MRC design specification*, section Modes). A model must give each port the figure that flat timing
of the same layout gives under those derates.

Cause
-----

In release 1.0 the models' setup and hold checks held the derates, but their clock-to-output arcs did not. Every
output of both levels read 5% early in its latest delay and 5% late in its earliest one, up to 0.244 ns on the
strip's cfg_ready at the slow corner. An integrator who timed the strip from its model alone saw its outputs too
early for setup and too late for hold.

The model session reads the constraints, whose ``set_timing_derate`` lines reach every timing check. A probe on the
partition's slow session (run derate-probe) wrote the model again after each of these settings, with the output
arcs unchanged each time:

* the derates of the constraints alone,
* the same derates set again on every library cell and on every instance,
* the late derate set again with ``-data`` and with ``-clock``, on cells and on wires,
* a late derate of 1.5 and an early derate of 0.5 on the whole design,
* then a late derate of 1.05 on the cells' timing checks (``-cell_check``) as well.

With 1.5 and 0.5, at the first point of each table, align_arm's setup went from 2.431 to 4.240 ns and its hold from
0.220 to 1.211 ns, while align_active kept 2.073 ns late and 2.072 ns early. ``write_timing_model`` applies the
session's derates to the checks it writes (setup, hold, minimum period and minimum pulse width) and to none of its
delay arcs, so a derate set in the model session can't put them there. The clock tree path latencies of the models
are not derated either.

The partition's model had the same fault. On every output group of both levels at both corners, flat timing gave
1.049 to 1.051 times the model's latest delay and 0.948 to 0.950 times its earliest.

Fix
---

The model session of ``flow/mrc_top/abstract.tcl`` writes the model as before, into
``logs/LEVEL_CORNER.model.lib``, and then writes the hand-off model from it with the delay tables of every
clock-to-output arc scaled. The late groups are scaled by the late derate and the early groups, those with an
``sdf_cond``, by the early derate. The factors are read from the ``set_timing_derate`` lines of the constraints
that the session reads, and the session fails unless each of the late and the early derate is given once for cells
and once for wires with the same value. It also fails unless it scaled as many early tables as late ones, and more
than none. The session logs, for example::

    ABSTRACT DERATE late 1.05 on 116 tables, early 0.95 on 116 tables

A derate that is the same on every cell and wire scales every delay of a path, so the scaled arc equals the
derated arrival. Transitions are not derated, and their tables are left as written. The clock tree path latencies
are left as written too.

The strip's session reads the partition's model as written, without the scaled arcs, because the strip's
constraints derate the partition's arcs in that session. With the scaled model it would derate the partition's
share of a path twice. The partition's abstract for the top's layout flow, from ``make part-abstract``, is
unchanged for the same reason, since the top's flow derates it under its own constraints.

The models now hold the derates in every check and arc. A design that instantiates the strip must therefore not
derate the strip's arcs again, for instance by setting its derates to 1.0 on the strip's instance.

Model check
-----------

The check of ``make handoff`` times every port of both levels at the slow and the fast corner, one corner a
session, on the hand-off netlists and parasitics. The strip is timed flat with both netlists and the partition
alone. Each port is timed from a zero delay at the clock port and without clock uncertainty, at ideal input and
clock edges and a load of 0.02 pF on each output, the 20 fF of the specification. From the setup and hold slack of
each port the session gives the figures that a model holds:

====== ======================================= ===================================================
figure port and meaning                        from flat timing
====== ======================================= ===================================================
setup  input, setup before the clock edge      the period less the setup slack
hold   input, hold after the clock edge        the hold slack negated
max    output, latest delay after the edge     the period less the setup slack
min    output, earliest delay after the edge   the hold slack
====== ======================================= ===================================================

The model's tables are read at the same edges and load, with the model's own pin capacitance added. A model's
figure is the largest of its arcs, early groups included, and its earliest delay the smallest, as a timing tool
reads them. Each bus is one group, and for each group the check prints the worst bit of the model and of flat
timing and the difference, the model less flat timing, of the bit whose difference lies furthest from zero. It
fails where any bit's difference exceeds the limit, where a port has a path on one side only, and where a session
did not finish or a line can't be parsed.

No limit for the views' accuracy is given in *Konin-MRC design specification* or in *Konin-MRC integration notes*,
section Hand-off views, so the check's limit of 0.02 ns is set from the runs below. A model with the derates
differs from flat timing by 0.0123 ns at most, on the strip's rem_ready at the slow corner. The larger differences
of the strip, above 0.004 ns, all lie on groups that cross a partition edge (rem_data, rem_valid, rem_ready,
scan_in), where the partition's model stands in for its netlist in the strip's session. Within the partition they
reach 0.0086 ns. A model without the derates differs by 0.0366 ns or more on every output bit of both levels at
both corners, the least on the partition's refo_data at the fast corner. The limit lies between the two and below
half of the hold uncertainty of 0.05 ns, so a model within it takes less than half of that margin.

Runs
----

The finished layouts of release 1.0 were copied with their time stamps into the build folder, the final database,
DEF and GDS of each level with their extraction at each corner (SHA-256 of the DEFs b944754ba7c2 for the partition
and e7156ed302ca for the top). ``make handoff`` was run with ``HANDOFF_TOP_RESULTS`` and ``HANDOFF_TOP_SPEF_DIR``
given as absolute paths, which name no target of the top's flow, so that make did not rebuild the top from its
stamps. Every session ran with at most 4 threads.

================= ======= ========================================================= ===============
run               commit  command                                                   result
================= ======= ========================================================= ===============
derate-probe      509fcb7 the partition's slow model session by hand, six models    arcs unchanged
strip-liberty-0   509fcb7 ``make handoff`` (1.0's flow), 77 s                       hand-off: PASS
strip-liberty-1   96b3f80 ``make handoff``, clean tree, 98 s                        hand-off: PASS
strip-liberty-bad 96b3f80 ``make handoff-bad`` on the views of strip-liberty-1, 4 s every bad input
                                                                                    failed as named
================= ======= ========================================================= ===============

The models that strip-liberty-1 wrote before scaling, ``logs/*.model.lib``, equal the six models of
strip-liberty-0 byte for byte, so the fix changed nothing but the scaled tables. The "before" figures below are
those models checked by hand with ``scripts/liberty_ports.py compare`` of 96b3f80 against the flat sessions of
strip-liberty-1, which read the same netlists, parasitics and constraints.

The check of strip-liberty-1 ended in::

    largest difference mrc_top_slow: +0.0123 ns, rem_ready[12] max, limit 0.0200 ns
    largest difference mrc_part_slow: +0.0086 ns, refi_data[18] setup, limit 0.0200 ns
    largest difference mrc_top_fast: +0.0095 ns, scan_in[7] setup, limit 0.0200 ns
    largest difference mrc_part_fast: +0.0053 ns, refi_data[23] setup, limit 0.0200 ns

======== ====== ==================================== ====================================
level    corner largest difference, before (1.0)     largest difference, after
======== ====== ==================================== ====================================
mrc_top  slow   -0.2439 ns, cfg_ready max            +0.0123 ns, rem_ready[12] max
mrc_top  fast   -0.1059 ns, cfg_ready max            +0.0095 ns, scan_in[7] setup
mrc_part slow   -0.1104 ns, rem_ready[0] max         +0.0086 ns, refi_data[18] setup
mrc_part fast   -0.0448 ns, align_head[1] max        +0.0053 ns, refi_data[23] setup
======== ====== ==================================== ====================================

Before the fix, every output group of both levels failed the limit in its latest and in its earliest delay at
both corners (8 faults of the strip and 44 of the partition at each corner). After it, every group lies within the
limit. The remaining differences go both ways. The largest optimistic ones are at the strip's slow corner, -0.0074
ns of setup on rem_data, -0.0103 ns of hold on scan_in and +0.0064 ns on the earliest delay of rem_ready.

Bad input
---------

``make handoff-ports-bad`` runs the check on the strip's slow model as written, without the scaled arcs, which is
the strip's slow model of release 1.0. It must fail with the latest delay of cfg_ready and the earliest of an
out_data bit, and it does (run strip-liberty-bad)::

    largest difference mrc_top_slow: -0.2439 ns, cfg_ready max, limit 0.0200 ns
    FAIL mrc_top_slow cfg_ready max: Liberty 4.8854 ns, flat 5.1293 ns, difference -0.2439 ns beyond 0.0200 ns
    FAIL mrc_top_slow out_data[8] min: Liberty 3.8886 ns, flat 3.6942 ns, difference +0.1944 ns beyond 0.0200 ns
    liberty ports: FAIL, 8 faults

Tables
------

The tables below were written by ``scripts/liberty_ports.py table`` from the check's report of strip-liberty-1
and from the same check of the models of strip-liberty-0. The setup and hold of the inputs come from the checks
and did not change. scan_en, test_mode and scan_out have no path on either side, since func holds them constant,
and are left out.

.. table:: mrc_top_slow, in ns, with the difference of the bit furthest from flat timing

   ========= ====== ==== ====== ======= ============== ============= ================= ================
   group     dir    bits figure flat    Liberty before Liberty after difference before difference after
   ========= ====== ==== ====== ======= ============== ============= ================= ================
   cfg_data  input  32   setup  0.0030  0.0030         0.0030        +0.0031           +0.0031
   cfg_valid input  1    setup  -0.1322 -0.1322        -0.1322       -0.0000           -0.0000
   out_ready input  1    setup  0.3371  0.3372         0.3372        +0.0001           +0.0001
   rem_data  input  640  setup  0.5311  0.5247         0.5247        -0.0074           -0.0074
   rem_valid input  16   setup  0.4085  0.4012         0.4012        -0.0073           -0.0073
   rst_n     input  1    setup  0.4650  0.4650         0.4650        +0.0000           +0.0000
   scan_in   input  8    setup  -0.5766 -0.5654        -0.5654       +0.0112           +0.0112
   cfg_data  input  32   hold   1.9373  1.9373         1.9373        -0.0001           -0.0001
   cfg_valid input  1    hold   1.8761  1.8761         1.8761        -0.0000           -0.0000
   out_ready input  1    hold   1.7330  1.7330         1.7330        +0.0000           +0.0000
   rem_data  input  640  hold   2.0473  2.0555         2.0555        +0.0083           +0.0083
   rem_valid input  16   hold   1.9285  1.9366         1.9366        +0.0082           +0.0082
   rst_n     input  1    hold   0.0918  0.0918         0.0918        +0.0000           +0.0000
   scan_in   input  8    hold   1.6686  1.6755         1.6755        -0.0103           -0.0103
   cfg_ready output 1    max    5.1293  4.8854         5.1296        -0.2439           +0.0003
   out_data  output 40   max    4.1871  3.9880         4.1874        -0.1991           +0.0032
   out_valid output 1    max    3.8539  3.6706         3.8541        -0.1833           +0.0002
   rem_ready output 16   max    4.6011  4.3909         4.6104        -0.2102           +0.0123
   cfg_ready output 1    min    3.4885  3.6691         3.4857        +0.1806           -0.0028
   out_data  output 40   min    3.2440  3.4134         3.2427        +0.1944           -0.0029
   out_valid output 1    min    3.4369  3.6179         3.4370        +0.1810           +0.0001
   rem_ready output 16   min    3.6065  3.8031         3.6129        +0.2243           +0.0064
   ========= ====== ==== ====== ======= ============== ============= ================= ================

.. table:: mrc_part_slow, in ns, with the difference of the bit furthest from flat timing

   ================= ====== ==== ====== ======= ============== ============= ================= ================
   group             dir    bits figure flat    Liberty before Liberty after difference before difference after
   ================= ====== ==== ====== ======= ============== ============= ================= ================
   align_arm         input  1    setup  2.4311  2.4311         2.4311        -0.0000           -0.0000
   align_commit      input  1    setup  -0.6791 -0.6791        -0.6791       -0.0000           -0.0000
   align_go          input  1    setup  2.4005  2.4033         2.4033        +0.0028           +0.0028
   align_join        input  1    setup  2.3595  2.3658         2.3658        +0.0063           +0.0063
   pcfg_carrier_en   input  4    setup  -0.2607 -0.2607        -0.2607       -0.0001           -0.0001
   pcfg_rb_count     input  7    setup  -0.5052 -0.5052        -0.5052       -0.0000           -0.0000
   pcfg_ref_sel      input  12   setup  -0.6747 -0.6747        -0.6747       +0.0001           +0.0001
   pcfg_remote_en    input  4    setup  -0.2414 -0.2414        -0.2414       -0.0000           -0.0000
   pcfg_weight_shift input  5    setup  -0.3972 -0.3972        -0.3972       +0.0000           +0.0000
   refi_carrier      input  2    setup  -0.0872 -0.0872        -0.0872       -0.0000           -0.0000
   refi_data         input  32   setup  1.4773  1.4812         1.4812        +0.0086           +0.0086
   refi_valid        input  1    setup  -0.2477 -0.2477        -0.2477       +0.0000           +0.0000
   rem_data          input  160  setup  1.5903  1.5912         1.5912        +0.0049           +0.0049
   rem_valid         input  4    setup  1.4486  1.4486         1.4486        -0.0000           -0.0000
   rst_n             input  1    setup  1.6350  1.6350         1.6350        +0.0001           +0.0001
   scan_in           input  8    setup  -0.1908 -0.1908        -0.1908       +0.0000           +0.0000
   align_arm         input  1    hold   0.3523  0.3523         0.3523        -0.0000           -0.0000
   align_commit      input  1    hold   0.9258  0.9258         0.9258        +0.0000           +0.0000
   align_go          input  1    hold   0.6290  0.6290         0.6290        -0.0000           -0.0000
   align_join        input  1    hold   0.6584  0.6584         0.6584        +0.0000           +0.0000
   pcfg_carrier_en   input  4    hold   0.5976  0.5976         0.5976        -0.0000           -0.0000
   pcfg_rb_count     input  7    hold   0.9073  0.9073         0.9073        +0.0000           +0.0000
   pcfg_ref_sel      input  12   hold   0.9679  0.9679         0.9679        +0.0000           +0.0000
   pcfg_remote_en    input  4    hold   0.6317  0.6317         0.6317        +0.0000           +0.0000
   pcfg_weight_shift input  5    hold   0.9598  0.9598         0.9598        -0.0000           -0.0000
   refi_carrier      input  2    hold   0.7932  0.7932         0.7932        -0.0000           -0.0000
   refi_data         input  32   hold   0.7331  0.7331         0.7331        -0.0000           -0.0000
   refi_valid        input  1    hold   0.7982  0.7982         0.7982        +0.0000           +0.0000
   rem_data          input  160  hold   0.8173  0.8174         0.8174        +0.0000           +0.0000
   rem_valid         input  4    hold   0.7217  0.7217         0.7217        +0.0000           +0.0000
   rst_n             input  1    hold   0.7571  0.7571         0.7571        +0.0000           +0.0000
   scan_in           input  8    hold   0.5873  0.5873         0.5873        +0.0000           +0.0000
   align_active      output 1    max    2.2265  2.1210         2.2270        -0.1055           +0.0005
   align_adv         output 1    max    2.1413  2.0401         2.1421        -0.1012           +0.0008
   align_head        output 8    max    2.3447  2.2353         2.3471        -0.1094           +0.0024
   align_pend        output 1    max    2.2483  2.1414         2.2485        -0.1069           +0.0002
   align_ready       output 1    max    2.1997  2.0971         2.2020        -0.1026           +0.0023
   pcfg_joined       output 4    max    2.2273  2.1220         2.2281        -0.1053           +0.0021
   pcfg_misaligned   output 4    max    2.1377  2.0368         2.1387        -0.1009           +0.0025
   pcfg_skipped      output 4    max    2.1368  2.0364         2.1382        -0.1004           +0.0021
   psum_commit       output 1    max    1.9682  1.8761         1.9699        -0.0921           +0.0017
   psum_first        output 1    max    1.9897  1.8960         1.9908        -0.0937           +0.0011
   psum_i            output 31   max    2.2838  2.1767         2.2855        -0.1073           +0.0020
   psum_q            output 31   max    2.2838  2.1760         2.2848        -0.1078           +0.0020
   psum_tag          output 8    max    2.0027  1.9087         2.0041        -0.0940           +0.0017
   psum_valid        output 1    max    2.2345  2.1291         2.2356        -0.1054           +0.0011
   pwr_carrier       output 2    max    1.9738  1.8810         1.9750        -0.0928           +0.0016
   pwr_data          output 26   max    2.2525  2.1458         2.2531        -0.1067           +0.0024
   pwr_valid         output 1    max    1.9647  1.8728         1.9664        -0.0919           +0.0017
   pwr_wvalid        output 1    max    1.9582  1.8668         1.9602        -0.0914           +0.0020
   refo_carrier      output 2    max    1.9979  1.9043         1.9995        -0.0936           +0.0021
   refo_data         output 32   max    2.0771  1.9796         2.0786        -0.0975           +0.0020
   refo_valid        output 1    max    1.9728  1.8804         1.9744        -0.0924           +0.0016
   rem_ready         output 4    max    2.3374  2.2270         2.3384        -0.1104           +0.0019
   align_active      output 1    min    1.9671  2.0698         1.9663        +0.1027           -0.0008
   align_adv         output 1    min    1.9015  2.0006         1.9006        +0.0991           -0.0009
   align_head        output 8    min    1.8893  1.9883         1.8888        +0.1084           -0.0014
   align_pend        output 1    min    1.9765  2.0799         1.9759        +0.1034           -0.0006
   align_ready       output 1    min    1.9741  2.0787         1.9748        +0.1046           +0.0007
   pcfg_joined       output 4    min    1.8943  1.9924         1.8928        +0.1030           -0.0015
   pcfg_misaligned   output 4    min    1.8025  1.8962         1.8014        +0.0986           -0.0014
   pcfg_skipped      output 4    min    1.7494  1.8413         1.7492        +0.0997           -0.0006
   psum_commit       output 1    min    1.7692  1.8624         1.7693        +0.0932           +0.0001
   psum_first        output 1    min    1.7743  1.8671         1.7738        +0.0928           -0.0005
   psum_i            output 31   min    1.7780  1.8699         1.7764        +0.1057           -0.0018
   psum_q            output 31   min    1.7510  1.8426         1.7505        +0.1054           -0.0015
   psum_tag          output 8    min    1.7430  1.8346         1.7429        +0.0945           -0.0015
   psum_valid        output 1    min    1.9822  2.0864         1.9821        +0.1042           -0.0001
   pwr_carrier       output 2    min    1.7362  1.8275         1.7361        +0.0926           -0.0003
   pwr_data          output 26   min    1.8342  1.9298         1.8333        +0.1037           -0.0014
   pwr_valid         output 1    min    1.7627  1.8553         1.7625        +0.0926           -0.0002
   pwr_wvalid        output 1    min    1.7553  1.8474         1.7550        +0.0921           -0.0003
   refo_carrier      output 2    min    1.7550  1.8471         1.7547        +0.0941           -0.0003
   refo_data         output 32   min    1.7365  1.8281         1.7367        +0.0967           -0.0016
   refo_valid        output 1    min    1.7696  1.8624         1.7693        +0.0928           -0.0003
   rem_ready         output 4    min    1.8121  1.9075         1.8121        +0.1070           -0.0016
   ================= ====== ==== ====== ======= ============== ============= ================= ================

.. table:: mrc_top_fast, in ns, with the difference of the bit furthest from flat timing

   ========= ====== ==== ====== ======= ============== ============= ================= ================
   group     dir    bits figure flat    Liberty before Liberty after difference before difference after
   ========= ====== ==== ====== ======= ============== ============= ================= ================
   cfg_data  input  32   setup  -0.1714 -0.1714        -0.1714       +0.0025           +0.0025
   cfg_valid input  1    setup  -0.2285 -0.2285        -0.2285       +0.0000           +0.0000
   out_ready input  1    setup  -0.0877 -0.0877        -0.0877       -0.0000           -0.0000
   rem_data  input  640  setup  0.0269  0.0235         0.0235        -0.0041           -0.0041
   rem_valid input  16   setup  0.0084  0.0043         0.0043        -0.0040           -0.0040
   rst_n     input  1    setup  0.0160  0.0160         0.0160        -0.0000           -0.0000
   scan_in   input  8    setup  -0.4385 -0.4290        -0.4290       +0.0095           +0.0095
   cfg_data  input  32   hold   0.9655  0.9655         0.9655        +0.0000           +0.0000
   cfg_valid input  1    hold   0.9590  0.9590         0.9590        -0.0000           -0.0000
   out_ready input  1    hold   0.9064  0.9064         0.9064        +0.0000           +0.0000
   rem_data  input  640  hold   0.9915  0.9960         0.9960        +0.0046           +0.0046
   rem_valid input  16   hold   0.9520  0.9564         0.9564        +0.0045           +0.0045
   rst_n     input  1    hold   0.2313  0.2313         0.2313        -0.0000           -0.0000
   scan_in   input  8    hold   0.8464  0.8499         0.8499        -0.0080           -0.0080
   cfg_ready output 1    max    2.2285  2.1226         2.2287        -0.1059           +0.0002
   out_data  output 40   max    1.8714  1.7833         1.8725        -0.0881           +0.0018
   out_valid output 1    max    1.7470  1.6642         1.7474        -0.0828           +0.0004
   rem_ready output 16   max    2.0272  1.9374         2.0343        -0.0900           +0.0071
   cfg_ready output 1    min    1.5917  1.6740         1.5903        +0.0823           -0.0014
   out_data  output 40   min    1.4853  1.5624         1.4843        +0.0887           -0.0013
   out_valid output 1    min    1.5596  1.6418         1.5597        +0.0822           +0.0001
   rem_ready output 16   min    1.6097  1.6988         1.6138        +0.1004           +0.0041
   ========= ====== ==== ====== ======= ============== ============= ================= ================

.. table:: mrc_part_fast, in ns, with the difference of the bit furthest from flat timing

   ================= ====== ==== ====== ======= ============== ============= ================= ================
   group             dir    bits figure flat    Liberty before Liberty after difference before difference after
   ================= ====== ==== ====== ======= ============== ============= ================= ================
   align_arm         input  1    setup  0.9989  0.9989         0.9989        -0.0000           -0.0000
   align_commit      input  1    setup  -0.2858 -0.2858        -0.2858       +0.0001           +0.0001
   align_go          input  1    setup  0.9656  0.9667         0.9667        +0.0011           +0.0011
   align_join        input  1    setup  0.9514  0.9538         0.9538        +0.0024           +0.0024
   pcfg_carrier_en   input  4    setup  -0.1438 -0.1438        -0.1438       +0.0000           +0.0000
   pcfg_rb_count     input  7    setup  -0.2281 -0.2281        -0.2281       -0.0000           -0.0000
   pcfg_ref_sel      input  12   setup  -0.2902 -0.2902        -0.2902       +0.0000           +0.0000
   pcfg_remote_en    input  4    setup  -0.1442 -0.1442        -0.1442       +0.0000           +0.0000
   pcfg_weight_shift input  5    setup  -0.2085 -0.2085        -0.2085       -0.0000           -0.0000
   refi_carrier      input  2    setup  -0.0718 -0.0714        -0.0714       +0.0004           +0.0004
   refi_data         input  32   setup  0.5757  0.5785         0.5785        +0.0053           +0.0053
   refi_valid        input  1    setup  -0.1236 -0.1232        -0.1232       +0.0004           +0.0004
   rem_data          input  160  setup  0.5996  0.6003         0.6003        +0.0026           +0.0026
   rem_valid         input  4    setup  0.5778  0.5778         0.5778        -0.0000           -0.0000
   rst_n             input  1    setup  0.6622  0.6622         0.6622        -0.0000           -0.0000
   scan_in           input  8    setup  -0.0820 -0.0820        -0.0820       +0.0001           +0.0001
   align_arm         input  1    hold   0.1326  0.1326         0.1326        -0.0000           -0.0000
   align_commit      input  1    hold   0.3825  0.3825         0.3825        +0.0000           +0.0000
   align_go          input  1    hold   0.2577  0.2577         0.2577        -0.0000           -0.0000
   align_join        input  1    hold   0.2468  0.2468         0.2468        -0.0000           -0.0000
   pcfg_carrier_en   input  4    hold   0.2639  0.2639         0.2639        -0.0000           -0.0000
   pcfg_rb_count     input  7    hold   0.3821  0.3821         0.3821        +0.0000           +0.0000
   pcfg_ref_sel      input  12   hold   0.4003  0.4003         0.4003        -0.0000           -0.0000
   pcfg_remote_en    input  4    hold   0.2841  0.2841         0.2841        +0.0000           +0.0000
   pcfg_weight_shift input  5    hold   0.3979  0.3979         0.3979        -0.0000           -0.0000
   refi_carrier      input  2    hold   0.3399  0.3399         0.3399        -0.0000           -0.0000
   refi_data         input  32   hold   0.3199  0.3199         0.3199        +0.0001           +0.0001
   refi_valid        input  1    hold   0.3341  0.3341         0.3341        +0.0000           +0.0000
   rem_data          input  160  hold   0.3337  0.3337         0.3337        +0.0001           +0.0001
   rem_valid         input  4    hold   0.3022  0.3022         0.3022        +0.0000           +0.0000
   rst_n             input  1    hold   0.3113  0.3113         0.3113        +0.0000           +0.0000
   scan_in           input  8    hold   0.2404  0.2404         0.2404        +0.0000           +0.0000
   align_active      output 1    max    0.8751  0.8329         0.8745        -0.0422           -0.0006
   align_adv         output 1    max    0.8448  0.8048         0.8450        -0.0400           +0.0002
   align_head        output 8    max    0.9218  0.8774         0.9213        -0.0448           -0.0011
   align_pend        output 1    max    0.8949  0.8533         0.8959        -0.0416           +0.0010
   align_ready       output 1    max    0.8889  0.8465         0.8888        -0.0424           -0.0001
   pcfg_joined       output 4    max    0.8750  0.8335         0.8752        -0.0415           -0.0004
   pcfg_misaligned   output 4    max    0.8431  0.8029         0.8430        -0.0402           +0.0006
   pcfg_skipped      output 4    max    0.8512  0.8114         0.8520        -0.0398           +0.0008
   psum_commit       output 1    max    0.8104  0.7726         0.8112        -0.0378           +0.0008
   psum_first        output 1    max    0.8159  0.7777         0.8165        -0.0382           +0.0006
   psum_i            output 31   max    0.9232  0.8795         0.9235        -0.0437           +0.0013
   psum_q            output 31   max    0.9186  0.8755         0.9193        -0.0431           +0.0015
   psum_tag          output 8    max    0.8216  0.7834         0.8226        -0.0383           +0.0012
   psum_valid        output 1    max    0.8973  0.8555         0.8982        -0.0418           +0.0009
   pwr_carrier       output 2    max    0.7974  0.7600         0.7980        -0.0374           +0.0006
   pwr_data          output 26   max    0.8795  0.8378         0.8796        -0.0417           +0.0011
   pwr_valid         output 1    max    0.7915  0.7544         0.7921        -0.0371           +0.0006
   pwr_wvalid        output 1    max    0.7919  0.7547         0.7924        -0.0372           +0.0005
   refo_carrier      output 2    max    0.8037  0.7662         0.8045        -0.0375           +0.0008
   refo_data         output 32   max    0.8327  0.7935         0.8332        -0.0392           +0.0010
   refo_valid        output 1    max    0.7935  0.7562         0.7940        -0.0373           +0.0005
   rem_ready         output 4    max    0.9164  0.8733         0.9169        -0.0431           +0.0009
   align_active      output 1    min    0.7759  0.8158         0.7750        +0.0399           -0.0009
   align_adv         output 1    min    0.7525  0.7919         0.7523        +0.0394           -0.0002
   align_head        output 8    min    0.7549  0.7942         0.7545        +0.0420           -0.0014
   align_pend        output 1    min    0.7881  0.8290         0.7876        +0.0409           -0.0005
   align_ready       output 1    min    0.7996  0.8403         0.7983        +0.0407           -0.0013
   pcfg_joined       output 4    min    0.7503  0.7891         0.7497        +0.0403           -0.0006
   pcfg_misaligned   output 4    min    0.7211  0.7588         0.7209        +0.0392           -0.0004
   pcfg_skipped      output 4    min    0.7122  0.7495         0.7120        +0.0396           -0.0005
   psum_commit       output 1    min    0.7289  0.7672         0.7289        +0.0383           -0.0000
   psum_first        output 1    min    0.7295  0.7673         0.7289        +0.0378           -0.0006
   psum_i            output 31   min    0.7304  0.7685         0.7301        +0.0428           -0.0008
   psum_q            output 31   min    0.7207  0.7584         0.7204        +0.0422           -0.0007
   psum_tag          output 8    min    0.7194  0.7571         0.7192        +0.0388           -0.0005
   psum_valid        output 1    min    0.7977  0.8396         0.7976        +0.0419           -0.0001
   pwr_carrier       output 2    min    0.7048  0.7417         0.7046        +0.0372           -0.0003
   pwr_data          output 26   min    0.7270  0.7650         0.7268        +0.0408           -0.0008
   pwr_valid         output 1    min    0.7110  0.7483         0.7109        +0.0373           -0.0001
   pwr_wvalid        output 1    min    0.7110  0.7482         0.7108        +0.0372           -0.0002
   refo_carrier      output 2    min    0.7124  0.7496         0.7121        +0.0380           -0.0003
   refo_data         output 32   min    0.7031  0.7402         0.7032        +0.0387           -0.0007
   refo_valid        output 1    min    0.7126  0.7499         0.7124        +0.0373           -0.0002
   rem_ready         output 4    min    0.7254  0.7637         0.7255        +0.0418           -0.0005
   ================= ====== ==== ====== ======= ============== ============= ================= ================

Not run
-------

* The typical corner is not compared, since the flat timing of the project is run at the slow and the fast corner
  only. Its models are scaled in the same way.
* The models cover the functional mode only, as before. The clock tree path latencies, the minimum period and the
  minimum pulse width of the models are not compared with flat timing.
* The figures are read at ideal edges and one load. Ports driven by a slow edge or loaded more heavily read the
  models' tables elsewhere, where the scaling holds too, but the check does not look there.
* Sign-off was not run, since no layout changed. The integration notes and the README still state the fault of
  the release 1.0 views, which stays true of those views.
* With its default paths, ``make handoff`` on a copy of the layouts without the top's flow stamps would rebuild
  the top, because the top's final DEF is a target of its flow. Runs on such a copy must give
  ``HANDOFF_TOP_RESULTS`` and ``HANDOFF_TOP_SPEF_DIR`` as paths that name no target.
