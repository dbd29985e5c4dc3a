Runs
====

Each row is one run of the partition flow. The RTL was still being written
while these runs were made, so the netlist column gives the synthesized cell
count of the run. Slacks are at the slow corner for setup and at the slow and
fast corners for hold, in functional mode, in ns. Figures up to clock tree
synthesis use the placement estimate of the wires and, before the tree, ideal
clocks, so no hold figure is given there. Routed figures use extracted wires.
Area is the standard-cell area, without the macros.

============== ======= ======= ============ ====== ====== =============== ======== === =========
run            netlist outline stage        WNS    TNS    hold            overflow DRC cell area
               (cells) (um)                               slow / fast     (tracks)     (um2)
============== ======= ======= ============ ====== ====== =============== ======== === =========
plan-outline   47,633  1340.16 placement    -0.929 -47.7                               816,772
full-outline   47,633  1845.12 placement    -0.476 -14.5                               834,991
read-registers 47,633  1845.12 placement    -0.005 -0.005                              828,756
read-registers 47,633  1845.12 clock tree   -1.456 -221.5 0.125 / 0.050                855,471
clock-leaves   47,633  1845.12 clock tree   -0.301 -1.785 0.157 / 0.080                844,306
macro-clock    47,633  1845.12 clock tree   0.188  0      0.151 / 0.099                861,140
grid-walls     47,007  1845.12 global route                               21,000
grid-rebuilt   47,007  1845.12 routed       0.374  0      -0.490 / -0.198 66       0   857,293
macro-hold     47,007  1845.12 routed       0.510  0      0.048 / 0.004            0
scan-inputs    34,900  1845.12 routed       0.483  0      0.097 / 0.008            0   688,518
final-outline  34,711  1621.44 routed       0.507  0      0.093 / 0.000   528      0   686,587
hold-margin    34,711  1621.44 routed       0.507  0      0.093 / 0.000   852      0
netlist-update 34,750  1621.44 finished     0.496  0      -0.001 / -0.036 56       0
scan-in-delay  34,750  1621.44 finished     0.523  0      0.103 / 0.005   54       0   691,110
one-lane       21,355  1270.56 placement    0.431  0                                   410,220
one-lane       21,355  1270.56 clock tree   0.116  0      0.213 / 0.078                432,829
one-lane       21,355  1270.56 finished                                   65       0   434,810
lane-budgets   21,262  1270.56 placement    0.435  0                                   417,189
lane-budgets   21,262  1270.56 clock tree   0.107  0      0.263 / 0.077                439,322
lane-budgets   21,262  1270.56 finished                                   19       0   440,914
lockup-net     21,262  1270.56 placement    0.436  0                                   414,614
lockup-net     21,262  1270.56 clock tree   0.074  0      0.284 / 0.082                437,368
lockup-net     21,262  1270.56 finished                                   15       0   437,831
scan-out-gate  21,262  1270.56 placement    0.429  0                                   415,886
scan-out-gate  21,262  1270.56 clock tree   0.056  0      0.267 / 0.098                439,268
scan-out-gate  21,262  1270.56 finished     -0.032 -0.064                 40       0   440,313
setup-margin   21,262  1270.56 placement    0.327  0                                   412,495
setup-margin   21,262  1270.56 clock tree   0.219  0      0.256 / 0.101                438,000
setup-margin   21,262  1270.56 finished     0.342  0      0.256 / 0.097   97       0   438,983
part-budgets   21,587  1270.56 finished     0.256  0      0.021 (shift)            0
part-vias      21,587  1270.56 finished     0.334  0      0.253 / 0.098            0
part-ports     21,587  1270.56 finished     0.279  0      0.188 / 0.102            0
part-remote    21,503  1270.56 finished     0.138  0      0.292 / 0.041            0   441,133
============== ======= ======= ============ ====== ====== =============== ======== === =========

The finished rows of runs one-lane to lockup-net have no timing, since the
report script then timed the finished layout without its wires. The
finished figures of run scan-out-gate are sign-off's. From part-budgets on,
the finished figures are by sign-off's extraction: part-budgets and
part-remote are sign-off's own (hold at the fast corner in scan shift for
part-remote, slow / fast in func otherwise), part-vias and part-ports the
ECO's reading before its first round. part-budgets has the port budgets by
class, part-vias the LEF's cut resistance and the ECO, part-ports buffers
of sg13g2_buf_4 at the ports, and part-remote the remote inputs at 3.1 ns;
part-remote is the release partition, described in "Closure of both
levels".

The records below explain the runs that decided something.

==================================== ==========================================
record                               runs
==================================== ==========================================
Wire delay per millimetre            wire delay measurement
Partition outline                    plan-outline, full-outline
Read-data registers and macro clocks read-registers, clock-leaves, macro-clock
Walls in the power grid              grid-walls, grid-rebuilt
Hold into the macros                 macro-hold, hold-margin
Scan inputs                          scan-inputs, netlist-update, scan-in-delay
Final outline                        final-outline, scan-in-delay
One-lane partition                   one-lane, lane-budgets, lockup-net,
                                     scan-out-gate, setup-margin
==================================== ==========================================

Top runs
--------

Each row below is one run of the top flow on the one-lane partition, up to top-20 with the stand-in
abstract of 1260.48 x 1100 um described under "Top on the one-lane partition", and with the tables at
the east end from top-7 on. A global route alone, without a clock tree, is marked so. Slacks are in ns, setup at the slow
corner in the functional mode and hold at the fast corner. Up to the tree they are by the flow's
constraints on placement wires, and routed figures by the sign-off constraints on the flow's extracted
wires, with the scan outputs left out (see the last record). Overflow is in gcell edges after global
routing, DRC in markers after detailed routing.

======= ================================== ============= ====== ====== ====== ======== =====
run     change                             stage         placed tree   routed overflow DRC
                                                         WNS    WNS    WNS
======= ================================== ============= ====== ====== ====== ======== =====
top-6   one lane, band 158.76 um           global route  +0.268                36,934
top-7   tables at the east end             global route  +0.112                21,483
top-8   Metal3 and Metal5 keep 30 and 10%  global route                        3,278
top-9   band 166.32 um; Metal3 keeps 20%   global route  +0.387                501
top-10  diodes, tree with skew limit       routed        +0.406 +0.121         1,363    120
top-11  no top row, rows off the tables    routed        +0.397 +0.185         1,199    52
top-12  placement density 0.45             global route  +0.222                414
top-13  Metal3 and Metal5 keep 15 and 5%   global route                        9
top-14  as top-13, whole flow              routed        +0.225 +0.202         61       0
top-15  tree's wide rule on half levels    routed        +0.225 +0.202         20       0
top-16  Metal2 and Metal4 keep 50 and 5%   routed        +0.201 +0.046 -0.219  1        0
top-17  repair on extracted wires          routed        +0.215 +0.139         3        0
top-18  GDS with the tables and partitions finished      +0.215 +0.139 -0.112  3        0
top-19  scan outputs' budget in the flow   finished      +0.390 +0.003 +0.006  5        0
top-20  tree evened on extracted wires     finished      +0.316 +0.110 +0.083  2        0
top-21  partition's routed abstract,       routed                                      
        repair margins, slew limit 0.75 ns
top-22  as top-21, margins as numbers      finished      +0.195 +0.021 -0.102  2        0
top-23  power restart registered, RTL      finished                    +0.024          0
======= ================================== ============= ====== ====== ====== ======== =====

top-23 is the top at commit 1a75aba, where the restart of a carrier's power sum acts from a register one cycle
after the RB's first psum. Sign-off had found -0.283 ns over 78 endpoints on top-22 through that restart. The
routed figure of top-23 is the CI check's (+0.024 ns setup, +0.076 ns hold, on the flow's extraction with the
committed constraints); its placed and tree figures were not read. Flat timing of top-23 with the partition's final
layout passes in both modes at both corners, with the worst partition port at +0.138 ns setup (u_part3/rst_n) and
+0.056 ns hold (u_part3/rem_data[154]).

Runs top-24 to top-34, with the ECO stage and timed by sign-off's extraction, are tabled in the record
"Closure of both levels".

top-21 stopped in the hook after detailed routing, which read a setting that the flow does not pass
to that step. From top-21 on the top is built on the partition's routed abstract (1270.56 x 1100 um) and
the strip is 5172.96 um wide.

==================================== ==========================================
record                               runs
==================================== ==========================================
Top placement                        top-1, top-2
Top global route                     top-3, top-4
Top on the partition's abstract      top-5
Top on the one-lane partition        top-6 to top-13
Top routed                           top-10 to top-22, equiv-1 to equiv-3
Extraction against sign-off          top-23 with the one-lane partition,
                                     rc-correlation
Hand-off views                       handoff-1
Closure of both levels               part-budgets to part-remote, top-24 to
                                     top-34, cts-a to cts-c, px-1
Mutants at the top                   so_mut_top, so_mut_part, so_gate_top,
                                     so_gate_part, so_cov_top, so_cov_part
Rows inside the strip's outline      top-35, top-36
Join after a rejected remote         b_top, b_part, bm_top, bm_part, g_top,
                                     mb_top, mb_part, mg_top
Strict antenna check                 antenna-1
Top clock trunk                      trunk-base, trunk-1 to trunk-3
==================================== ==========================================
