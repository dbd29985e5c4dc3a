Extraction against sign-off
===========================

Sign-off times each level on parasitics that it extracts itself, and the flow times it on its own
extraction. At the top, the routed slack of top-23 was +0.024 ns in the flow's check and -0.294 ns at
sign-off. Run rc-correlation timed both finished layouts of those sign-off runs (the partition of the
one-lane runs and top-23) on sign-off's SPEF files, on the flow's own SPEF and on the new per-corner
extraction, with the functional constraints, propagated clocks, the macros by their Liberty and, at
the top, the partitions by the partition's slow view. The layouts were rebuilt while the measurement
ran, so it used copies of the databases that sign-off had extracted (their DEF files equal sign-off's
own copies but for the header line). The partition's views were written again from that database and
the flow's SPEF by the flow's abstract script, and gave the same LEF byte for byte. On sign-off's SPEF
the session reproduces sign-off's figures within 1.2 ps:

============================= ========== ==================
figure (ns)                   sign-off   rc-correlation
============================= ========== ==================
top, setup, func, slow        -0.2943    -0.2953
top, hold, func, fast         +0.0946    +0.0946
partition, setup, func, slow  +0.2607    +0.2595
partition, hold, func, fast   +0.0965    +0.0964
============================= ========== ==================

Cause
-----

Both extractions read the same rules file (the platform's, byte for byte the one that sign-off names),
and it holds one model, which both take as model 0. Three things differ.

Sign-off extracts the nominal model once and writes its slow and fast SPEF files with a capacitance unit
of 1.12 and 0.88 pF; resistance stays nominal. Its slow and typical files differ in that line alone.
The flow timed its slow corner on the nominal extraction.

The flow's database holds 2 ohm for each cut of Via1 to Via4 (0.4 ohm TopVia1, 0.22 ohm TopVia2), since
the platform's estimate file sets that and the flow stores it in the technology. Sign-off takes the
technology LEF's 20 ohm (4.0 and 2.2 ohm). About 200,000 vias in each level make the flow's total net
resistance 0.22 of sign-off's in the partition and 0.28 at the top. Wire resistance agrees.

The layout program's extraction handles coupling differently: it finds 1.3 (top) to 1.8 (partition)
times sign-off's coupling capacitance and less to ground. The timer grounds every coupling, so only the sum counts, which
is 3.2% above sign-off's in the partition and 1.3% at the top, and up to 8 to 10% on short nets whose
wire runs mostly on Metal2. Sign-off's threshold of 0.1 fF, below which it grounds a coupling, changes
no sum.

Capacitance by layer
--------------------

Each net is put under the layer that carries most of its wire. Ratios are over sign-off's slow SPEF;
"flow" is the flow's own SPEF, "extraction" the new slow SPEF.

========= ========= ======= ======= =============== ============== ==============
level     layer     nets    wire    total C         ground, coupl. resistance
                            (mm)    flow / extr.    extr.          flow / extr.
========= ========= ======= ======= =============== ============== ==============
partition Metal2    11,105  256     0.963 / 1.079   0.884 / 1.781  0.174 / 0.995
partition Metal3    12,223  381     0.935 / 1.048   0.776 / 1.734  0.180 / 0.995
partition Metal4    2,841   428     0.892 / 1.000   0.650 / 1.962  0.292 / 0.998
partition Metal5    1,422   358     0.912 / 1.021   0.724 / 1.835  0.340 / 0.996
partition all       27,591  1,423   0.922 / 1.032   0.746 / 1.835  0.220 / 0.996
top       Metal2    9,667   144     0.979 / 1.096   0.974 / 1.386  0.159 / 0.995
top       Metal3    9,666   1,082   0.903 / 1.012   0.682 / 1.228  0.281 / 0.995
top       Metal4    1,077   64      0.897 / 1.005   0.757 / 1.653  0.209 / 0.997
top       Metal5    2,657   1,011   0.898 / 1.005   0.551 / 1.460  0.374 / 0.995
top       all       23,067  2,302   0.904 / 1.013   0.647 / 1.329  0.282 / 0.995
========= ========= ======= ======= =============== ============== ==============

A least-squares fit of each net's capacitance over its wire length by layer gives, at the slow corner,
in fF/um:

========= ======= ========= ======= ============
level     layer   sign-off  flow    extraction
========= ======= ========= ======= ============
partition Metal2  0.165     0.154   0.173
partition Metal3  0.180     0.165   0.185
partition Metal4  0.157     0.136   0.153
partition Metal5  0.136     0.125   0.140
top       Metal2  0.135     0.137   0.153
top       Metal3  0.268     0.239   0.268
top       Metal4  0.161     0.135   0.151
top       Metal5  0.215     0.194   0.217
========= ======= ========= ======= ============

Worst endpoints
---------------

The twenty worst setup endpoints at sign-off, slow corner, in ns:

==== ================================== ========= ======= ===========
rank top endpoint                       sign-off  flow    extraction
==== ================================== ========= ======= ===========
1    u_part0/refi_data[8]               -0.295    +0.178  -0.310
2    u_part3/rst_n                      -0.276    +0.141  -0.281
3    u_part0/align_join                 -0.176    +0.143  -0.181
4    u_combine.sum_q_q[32]$_DFF_P_/D    -0.163    +0.229  -0.177
5    u_part0/refi_data[3]               -0.157    +0.172  -0.170
6    u_part3/refi_data[19]              -0.146    +0.257  -0.152
7    u_part0/align_arm                  -0.145    +0.262  -0.147
8    u_part0/refi_data[4]               -0.134    +0.190  -0.146
9    u_part3/refi_data[3]               -0.127    +0.240  -0.137
10   u_part2/rst_n                      -0.112    +0.172  -0.130
11   u_combine.sum_q_q[31]$_DFF_P_/D    -0.091    +0.283  -0.103
12   u_part0/rem_valid[3]               -0.079    +0.011  -0.098
13   u_part1/rem_valid[3]               -0.072    +0.017  -0.090
14   u_combine.sum_q_q[29]$_DFF_P_/D    -0.071    +0.328  -0.078
15   u_part0/rst_n                      -0.070    +0.310  -0.076
16   u_combine.sum_q_q[30]$_DFF_P_/D    -0.068    +0.314  -0.080
17   u_part3/refi_data[2]               -0.067    +0.250  -0.074
18   u_part2/rem_valid[3]               -0.056    +0.018  -0.076
19   u_part0/refi_data[0]               -0.039    +0.187  -0.067
20   u_part3/refi_data[4]               -0.037    +0.288  -0.051
==== ================================== ========= ======= ===========

==== ================================================== ========= ======= ===========
rank partition endpoint                                 sign-off  flow    extraction
==== ================================================== ========= ======= ===========
1    u_align.u_buffer_0.u_macro/A_MEN                   +0.260    +0.342  +0.180
2    u_align.u_buffer_0.u_macro/A_WEN                   +0.264    +0.347  +0.185
3    lane[0].u_lane.weight[10]$_DFF_P_/D                +0.410    +0.622  +0.329
4    u_align.g_remote[3].u_remote.credit_lead[7]/D      +0.452    +0.457  +0.409
5    u_align.g_remote[3].u_remote.write_pointer[7]/D    +0.473    +0.521  +0.377
6    lane[0].u_lane.reference_difference[15]/D          +0.483    +0.452  +0.418
7    u_align.g_remote[0].u_remote.held[7]/D             +0.491    +0.551  +0.404
8    u_align.g_remote[1].u_remote.held[6]/D             +0.492    +0.534  +0.385
9    u_align.g_remote[0].u_remote.credit_lead[7]/D      +0.494    +0.509  +0.460
10   u_align.align_ready/D                              +0.502    +0.555  +0.454
11   lane[0].u_lane.product_qq[25]/D                    +0.508    +0.539  +0.410
12   u_align.element_1[9]/D                             +0.511    +0.515  +0.513
13   lane[0].u_lane.bank[0].ring[3][36]/D               +0.511    +0.559  +0.430
14   u_align.element_1[3]/D                             +0.512    +0.515  +0.513
15   u_align.element_1[2]/D                             +0.516    +0.518  +0.515
16   u_align.element_1[11]/D                            +0.516    +0.521  +0.519
17   u_align.element_1[6]/D                             +0.519    +0.522  +0.519
18   u_align.element_1[1]/D                             +0.519    +0.522  +0.520
19   u_align.g_remote[1].u_remote.credit_lead[7]/D      +0.520    +0.528  +0.478
20   u_align.element_1[15]/D                            +0.520    +0.526  +0.523
==== ================================================== ========= ======= ===========

The register names in the second table drop the cell suffix ($_DFF_P_ and the like). The run also lists
the twenty worst by each of the other two SPEF files; over the endpoints of all three lists the
differences from sign-off are:

================================ ====================== ======================
check, level                     flow less sign-off     extraction less sign-off
================================ ====================== ======================
setup slow, top (37 endpoints)   +0.073 to +0.474       -0.048 to -0.002
setup slow, partition (36)       -0.043 to +0.212       -0.107 to +0.003
hold fast, top (33)              -0.042 to +0.030       -0.063 to +0.004
hold fast, partition (33)        -0.018 to +0.015       -0.021 to +0.003
================================ ====================== ======================

Each cause alone, on the worst endpoint (setup, slow corner, ns):

================================================ ========= ===========
parasitics                                       top       partition
================================================ ========= ===========
flow's SPEF (2 ohm vias, nominal)                +0.011    +0.342
flow's SPEF, capacitance x1.12                   -0.083    +0.196
LEF vias, nominal capacitance                    -0.123    +0.327
LEF vias, capacitance x1.12 (the extraction)     -0.310    +0.180
sign-off                                         -0.295    +0.260
================================================ ========= ===========

The second and third rows, and the figures under "Open", come from extra sessions of
scripts/rc_slacks.tcl on the same copies (the flow's SPEF with its capacitance unit set to 1.12 pF, and
the extraction's typ.spef). At the top both causes weigh alike, since its long nets carry many vias and
much wire. In the
partition the scale decides, and there the engine's extra capacitance on short nets makes the
extraction pessimistic by 0.06 ns on average.

What the flow does now
----------------------

``make extract-part`` and ``make extract-top`` extract a level's final database with the platform's
rules, model 0, after giving each cut layer the technology LEF's resistance, and write
``build/mrc_part/spef`` and ``build/mrc_top/spef``: slow.spef, typ.spef and fast.spef with
capacitance units of 1.12, 1 and 0.88 pF, and extraction.txt, which names the database, rules and via
values. EXTRACT_PART_RESULTS and EXTRACT_TOP_RESULTS point them at other results folders.
flat-timing extracts the databases that it checks first and reads the slow SPEF at the slow corner and
the fast one at the fast corner; its table names each SPEF, its unit and the database. A SPEF that
was extracted from another database than the netlist's, or that belongs to the other corner, stops
the session, and flat-timing-bad checks both. ``make rc-correlation`` remakes this record's tables.

Flat timing of the top-23 layouts, before and after (ns):

================================ ============ ================
figure                           flow's SPEF  per-corner SPEF
================================ ============ ================
verdict                          PASS         FAIL, 36 misses
worst flat setup, func, slow     +0.052       -0.348
u_part3/rst_n, setup             +0.138       -0.348
u_part0/refi_data[8], setup      +0.182       -0.297
worst flat hold, func, fast      +0.056       +0.031
================================ ============ ================

The check now fails where sign-off did: the worst port paths are those of sign-off's miss, and two
shift-mode misses through u_part3's scan output (-0.279 ns) appear as well, which sign-off's timing on
the partition's views does not show (its shift-mode setup slack at the top is +0.125 ns). On the layouts rebuilt during this work
(partition and top built with input budgets that the committed constraints do not yet hold), flat
timing passes on the flow's SPEF and fails on the per-corner extraction, with 24 functional setup
misses and the worst at -0.267 ns (u_part0/align_head[4]). The per-corner extraction gives that top
-0.188 ns and that partition +0.169 ns alone, against +0.170 and +0.347 ns on the flow's SPEF.
flat-timing-bad fails as it must.

Open
----

The extraction predicts sign-off within 30 ps at the top for setup (the worst endpoint 15 ps low), but
not in the partition, where it is 0.003 to 0.107 ns pessimistic and 0.080 ns on the worst endpoint. No
single capacitance factor closes that: at 1.04 the partition's endpoints spread from -0.044 to +0.095 ns
around sign-off, at 1.08 from -0.070 to +0.005. The layout program's older extraction engine, a setting
of its own, agrees with sign-off's ground and coupling split (1.018 and 0.997) and brings the partition
to -0.067 to +0.001 ns, but the top to -0.048 to +0.018 ns, partly optimistic; it is not used. Hold at
the top's output ports is 0.063 ns pessimistic (out_data[18]: +0.064 against +0.126 ns).

The partition's timing views are still written from the flow's own SPEF. Written from the slow
extraction, the slow view puts the top at -0.337 ns on sign-off's parasitics instead of -0.295 ns.

The layout flows still repair on their own extraction, so their routed figures keep both causes until
they take the cut resistance and the corner's capacitance. Not run: a sign-off run of the rebuilt
layouts, and a flow run with these settings.
