Runs
====

Each row of the table below is one stage of one run of a level's flow, the partition (part) or the top. The RTL
was still being written while most of these runs were made, so the netlist column gives the synthesized cell count
of the run itself. The outline is the width in um. The partition is 1100 um high. The strip is 1277.66 um high in
top-34 and top-35 and 1279.32 um from top-36 on.

Slacks are in ns, setup at the slow corner and hold at the slow and fast corners, in the functional mode. Up to the
clock tree they use the placement estimate of the wires, and before the tree ideal clocks, so no hold figure is
given there. Routed and finished figures use extracted wires, the flow's own up to top-23 and scan-in-delay, and
sign-off's extraction (or the ECO's, which equals it) for part-budgets, top-24 and later runs. A finished row of
top-25 to top-34, cts-b and px-1 gives the ECO's worst setup after its last round and its fast-corner hold, and
part-vias and part-ports give the ECO's reading before its first round. A sign-off row gives the figures of a sign-
off run on that layout. A hold figure marked (shift) is the fast corner in scan shift, (worst) is sign-off's worst
hold over both modes and all corners, and (CI) is the continuous-integration check's, whose corner is not recorded.
TNS is 0 where the slack check passed with no failing endpoint.

Overflow is the global router's total overflow in tracks. In a sign-off row it is that of the layout's flow run.
DRC is the router's marker count after detailed routing, and in a sign-off row whose run included the DRC check,
that check's count. Cell area is the standard-cell area without the macros or partitions.

The marks are these:

* n/a, the figure does not exist for that row, since the stage does not make it or the check did not run.
* n/r, not recorded. Neither a record nor a remaining report or log of the run gives it.

===== ============== ======= ======= ============ ====== ======= ===================== ======== === =========
level run            netlist outline stage        WNS    TNS     hold (ns)             overflow DRC cell area
                     (cells) (um)                 (ns)   (ns)    slow / fast           (tracks)     (um2)
===== ============== ======= ======= ============ ====== ======= ===================== ======== === =========
part  plan-outline   47,633  1340.16 placement    -0.929 -47.7   n/a                   n/a      n/a 816,772
part  full-outline   47,633  1845.12 placement    -0.476 -14.5   n/a                   n/a      n/a 834,991
part  read-registers 47,633  1845.12 placement    -0.005 -0.005  n/a                   n/a      n/a 828,756
part  read-registers 47,633  1845.12 clock tree   -1.456 -221.5  0.125 / 0.050         n/a      n/a 855,471
part  clock-leaves   47,633  1845.12 clock tree   -0.301 -1.785  0.157 / 0.080         n/a      n/a 844,306
part  macro-clock    47,633  1845.12 clock tree   0.188  0       0.151 / 0.099         n/a      n/a 861,140
part  grid-walls     47,007  1845.12 global route n/r    n/r     n/r                   21,000   n/a n/r
part  grid-rebuilt   47,007  1845.12 routed       0.374  0       -0.490 / -0.198       66       0   857,293
part  macro-hold     47,007  1845.12 routed       0.510  0       0.048 / 0.004         n/r      0   n/r
part  scan-inputs    34,900  1845.12 routed       0.483  0       0.097 / 0.008         n/r      0   688,518
part  final-outline  34,711  1621.44 routed       0.507  0       0.093 / 0.000         528      0   686,587
part  hold-margin    34,711  1621.44 routed       0.507  0       0.093 / 0.000         852      0   n/r
part  netlist-update 34,750  1621.44 finished     0.496  0       -0.001 / -0.036       56       0   n/r
part  scan-in-delay  34,750  1621.44 finished     0.523  0       0.103 / 0.005         54       0   691,110
part  one-lane       21,355  1270.56 placement    0.431  0       n/a                   n/a      n/a 410,220
part  one-lane       21,355  1270.56 clock tree   0.116  0       0.213 / 0.078         n/a      n/a 432,829
part  one-lane       21,355  1270.56 finished     n/r    n/r     n/r                   65       0   434,810
part  lane-budgets   21,262  1270.56 placement    0.435  0       n/a                   n/a      n/a 417,189
part  lane-budgets   21,262  1270.56 clock tree   0.107  0       0.263 / 0.077         n/a      n/a 439,322
part  lane-budgets   21,262  1270.56 finished     n/r    n/r     n/r                   19       0   440,914
part  lockup-net     21,262  1270.56 placement    0.436  0       n/a                   n/a      n/a 414,614
part  lockup-net     21,262  1270.56 clock tree   0.074  0       0.284 / 0.082         n/a      n/a 437,368
part  lockup-net     21,262  1270.56 finished     n/r    n/r     n/r                   15       0   437,831
part  scan-out-gate  21,262  1270.56 placement    0.429  0       n/a                   n/a      n/a 415,886
part  scan-out-gate  21,262  1270.56 clock tree   0.056  0       0.267 / 0.098         n/a      n/a 439,268
part  scan-out-gate  21,262  1270.56 sign-off     -0.032 -0.064  n/r                   40       0   440,313
part  setup-margin   21,262  1270.56 placement    0.327  0       n/a                   n/a      n/a 412,495
part  setup-margin   21,262  1270.56 clock tree   0.219  0       0.256 / 0.101         n/a      n/a 438,000
part  setup-margin   21,262  1270.56 finished     0.342  0       0.256 / 0.097         97       0   438,983
part  setup-margin   21,256  1270.56 sign-off     0.261  0       0.216 / 0.097         97       0   438,983
part  part-budgets   21,587  1270.56 sign-off     0.256  0       0.021 (shift)         104      0   n/r
part  part-vias      21,587  1270.56 finished     0.334  0       0.253 / 0.098         72       0   n/r
part  part-ports     21,587  1270.56 finished     0.279  0       0.188 / 0.102         30       0   n/r
part  px-1           21,587  1270.56 finished     0.182  0       n/r / 0.098           41       0   n/r
part  part-remote    21,503  1270.56 sign-off     0.138  0       0.292 / 0.041 (shift) 21       0   441,133
part  part-fix       n/r     1270.56 sign-off     0.311  0       n/r / 0.053 (worst)   n/r      n/r n/r
part  part-keep      21,473  1270.56 sign-off     0.057  0       0.274 / 0.104         n/r      0   440,707
top   top-1          n/r     5450.88 placement    -5.548 -4182.6 n/a                   n/a      n/a n/r
top   top-2          n/r     5450.88 placement    +0.010 0.000   n/a                   n/a      n/a n/r
top   top-3          n/r     5450.88 clock tree   -0.569 n/r     n/r                   n/a      n/a n/r
top   top-3          n/r     5450.88 global route n/r    n/r     n/r                   92,273   n/a n/r
top   top-4          n/r     5450.88 clock tree   -0.535 n/r     n/r                   n/a      n/a n/r
top   top-4          n/r     5450.88 global route n/r    n/r     n/r                   87,934   n/a n/r
top   top-5          n/r     7471.20 placement    -0.352 n/r     n/a                   n/a      n/a n/r
top   top-6          n/r     5132.64 placement    +0.268 n/r     n/a                   n/a      n/a n/r
top   top-6          n/r     5132.64 global route n/a    n/a     n/a                   36,934   n/a n/r
top   top-7          n/r     5132.64 placement    +0.112 n/r     n/a                   n/a      n/a n/r
top   top-7          n/r     5132.64 global route n/a    n/a     n/a                   21,483   n/a n/r
top   top-8          n/r     5132.64 placement    n/r    n/r     n/a                   n/a      n/a n/r
top   top-8          n/r     5132.64 global route n/a    n/a     n/a                   3,278    n/a n/r
top   top-9          n/r     5132.64 placement    +0.387 n/r     n/a                   n/a      n/a n/r
top   top-9          n/r     5132.64 global route n/a    n/a     n/a                   2,082    n/a n/r
top   top-10         n/r     5132.64 placement    +0.406 n/r     n/a                   n/a      n/a n/r
top   top-10         n/r     5132.64 clock tree   +0.121 n/r     n/r                   n/a      n/a n/r
top   top-10         n/r     5132.64 routed       n/r    n/r     n/r                   1,363    120 n/r
top   top-11         n/r     5132.64 placement    +0.397 n/r     n/a                   n/a      n/a n/r
top   top-11         n/r     5132.64 clock tree   +0.185 n/r     n/r                   n/a      n/a n/r
top   top-11         n/r     5132.64 routed       n/r    n/r     n/r                   1,199    52  n/r
top   top-12         n/r     5132.64 placement    +0.222 n/r     n/a                   n/a      n/a n/r
top   top-12         n/r     5132.64 global route n/a    n/a     n/a                   414      n/a n/r
top   top-13         n/r     5132.64 placement    +0.397 n/r     n/a                   n/a      n/a n/r
top   top-13         n/r     5132.64 global route n/a    n/a     n/a                   9        n/a n/r
top   top-14         n/r     5132.64 placement    +0.225 n/r     n/a                   n/a      n/a n/r
top   top-14         n/r     5132.64 clock tree   +0.202 n/r     n/r                   n/a      n/a n/r
top   top-14         n/r     5132.64 routed       n/r    n/r     n/r                   61       0   n/r
top   top-15         n/r     5132.64 placement    +0.225 n/r     n/a                   n/a      n/a n/r
top   top-15         n/r     5132.64 clock tree   +0.202 n/r     n/r                   n/a      n/a n/r
top   top-15         n/r     5132.64 routed       n/r    n/r     n/r                   20       0   n/r
top   top-16         n/r     5132.64 placement    +0.201 n/r     n/a                   n/a      n/a n/r
top   top-16         n/r     5132.64 clock tree   +0.046 n/r     n/r                   n/a      n/a n/r
top   top-16         n/r     5132.64 routed       -0.219 n/r     n/r                   1        0   n/r
top   top-17         n/r     5132.64 placement    +0.215 n/r     n/a                   n/a      n/a n/r
top   top-17         n/r     5132.64 clock tree   +0.139 n/r     n/r                   n/a      n/a n/r
top   top-17         n/r     5132.64 routed       +0.011 n/r     n/r                   3        0   n/r
top   top-18         n/r     5132.64 placement    +0.215 n/r     n/a                   n/a      n/a n/r
top   top-18         n/r     5132.64 clock tree   +0.139 n/r     n/r                   n/a      n/a n/r
top   top-18         n/r     5132.64 finished     -0.112 n/r     n/r                   3        0   n/r
top   top-19         n/r     5132.64 placement    +0.390 n/r     n/a                   n/a      n/a n/r
top   top-19         n/r     5132.64 clock tree   +0.003 n/r     n/r                   n/a      n/a n/r
top   top-19         n/r     5132.64 finished     +0.006 n/r     n/r                   5        0   n/r
top   top-20         n/r     5132.64 placement    +0.316 n/r     n/a                   n/a      n/a n/r
top   top-20         n/r     5132.64 clock tree   +0.110 n/r     n/r                   n/a      n/a n/r
top   top-20         n/r     5132.64 finished     +0.083 n/r     n/r                   2        0   n/r
top   top-21         n/r     5172.96 routed       n/r    n/r     n/r                   n/r      n/r n/r
top   top-22         n/r     5172.96 placement    +0.195 n/r     n/a                   n/a      n/a n/r
top   top-22         n/r     5172.96 clock tree   +0.021 n/r     n/r                   n/a      n/a n/r
top   top-22         n/r     5172.96 finished     -0.102 n/r     n/r                   2        0   n/r
top   top-22         n/r     5172.96 sign-off     -0.283 n/r     n/r                   n/r      n/r n/r
top   top-23         n/r     5172.96 finished     +0.024 n/r     0.076 (CI)            n/r      0   n/r
top   top-23         n/r     5172.96 sign-off     -0.294 -2.585  0.349 / 0.095         n/r      n/r 314,878
top   top-24         n/r     5172.96 sign-off     -0.133 n/r     n/r                   n/r      n/r n/r
top   top-25         n/r     5172.96 finished     -0.723 n/r     n/r                   n/r      n/r n/r
top   top-26         n/r     5172.96 finished     -0.310 n/r     n/r / 0.092           1        4   n/r
top   top-26         n/r     5172.96 sign-off     -0.391 n/r     n/r                   n/r      n/r n/r
top   cts-a          n/r     5172.96 clock tree   n/r    n/r     n/r                   n/a      n/a n/r
top   cts-b          n/r     5172.96 finished     -0.003 n/r     n/r / 0.091           1        4   n/r
top   cts-c          n/r     5172.96 clock tree   n/r    n/r     n/r                   n/a      n/a n/r
top   top-27         15,695  5172.96 finished     -0.634 n/r     n/r / 0.100           2        4   n/r
top   top-28         n/r     5172.96 finished     -0.183 n/r     n/r / 0.097           n/r      n/r n/r
top   top-29         15,695  5172.96 finished     -0.244 n/r     n/r / 0.098           1        4   n/r
top   top-30         15,522  5172.96 finished     -0.036 n/r     n/r / 0.085           2        4   n/r
top   top-31         15,701  5172.96 finished     -0.019 n/r     n/r / 0.097           0        4   n/r
top   top-32         n/r     5172.96 finished     +0.101 0       n/r / 0.097           1        4   n/r
top   top-32         15,695  5172.96 sign-off     n/r    0       n/r / 0.097 (worst)   n/r      754 322,930
top   top-33         n/r     5172.96 finished     -0.173 n/r     n/r / 0.099           2        0   n/r
top   top-33         n/r     5172.96 sign-off     -0.171 n/r     n/r                   n/r      n/r n/r
top   top-34         n/r     5172.96 finished     +0.013 0       n/r / 0.098           n/r      n/r n/r
top   top-34         15,695  5172.96 sign-off     +0.065 0       0.423 / 0.098         n/r      0   327,546
top   trunk-1        n/r     5172.96 sign-off     +0.041 0       0.392 / 0.100         n/r      n/r n/r
top   trunk-2        n/r     5172.96 sign-off     +0.075 0       0.283 / 0.070         n/r      n/r n/r
top   trunk-3        n/r     5172.96 sign-off     +0.014 0       0.386 / 0.107         n/r      n/r n/r
top   top-35         n/r     5172.96 sign-off     +0.103 0       0.312 / 0.102         n/r      0   327,819
top   top-36         n/r     5172.96 sign-off     +0.106 0       0.365 / 0.096         n/r      0   327,617
top   top-38         15,937  5172.96 sign-off     +0.101 0       0.339 / 0.097         n/r      0   336,020
part  eco1-part      21,457  1270.56 finished     +0.057 0       0.251 / 0.104         n/a      0   440,750
part  eco1-part      21,457  1270.56 sign-off     +0.057 0       0.274 / 0.104         n/a      0   440,750
top   eco1-top       15,937  5172.96 sign-off     +0.101 0       0.339 / 0.097         n/a      0   336,020
part  eco2-part      21,650  1270.56 finished     +0.056 0       0.247 / 0.103         n/a      0   444,798
part  eco2-part      21,650  1270.56 sign-off     +0.057 0       0.272 / 0.105         n/a      0   444,798
top   eco2-top       15,320  5172.96 finished     +0.119 0       0.339 / 0.097         n/a      0   336,568
top   eco2-top       15,320  5172.96 sign-off     +0.119 0       0.339 / 0.097         n/a      0   336,568
part  base20         n/r     1270.56 finished     +0.253 0       0.275 / n/r           n/r      0   n/r
part  gate-1         21,959  1270.56 finished     +0.050 0       0.271 / 0.101         n/r      0   n/r
part  gate-1         21,959  1270.56 sign-off     +0.065 0       0.053 (worst)         n/r      n/r n/r
top   gate-1         n/r     5172.96 sign-off     -0.005 n/r     0.089 (worst)         n/r      n/r n/r
part  gate-2         21,959  1270.56 finished     +0.158 0       0.271 / 0.101         654      0   447,132
top   gate-2         14,072  5172.96 finished     +0.117 0       0.258 / 0.088         0        0   330,919
part  so20           21,959  1270.56 sign-off     +0.158 0       0.304 / 0.053 (worst) 654      0   447,131
top   so20           14,072  5172.96 sign-off     +0.000 0       0.088 (worst)         0        0   330,919
part  clock-pin-1    21,959  1270.56 finished     +0.163 0       0.273 / 0.100         n/r      n/r n/r
top   clock-pin-1    n/r     5172.96 finished     -0.037 n/r     0.296 / n/r           n/r      n/r n/r
part  clock-pin-2    21,959  1270.56 finished     +0.159 0       n/r / 0.109           n/r      n/r n/r
top   clock-pin-2    n/r     5172.96 sign-off     -0.518 n/r     0.104 (worst)         n/r      n/r n/r
part  clock-pin-3    21,959  1270.56 finished     +0.154 0       n/r                   n/r      n/r n/r
top   clock-pin-3    n/r     5172.96 finished     -0.224 n/r     n/r                   n/r      n/r n/r
top   clock-pin-4    14,072  5172.96 finished     +0.117 0       0.258 / 0.088         n/r      n/r n/r
top   scan21-a       14,072  5172.96 sign-off     +0.034 0       0.334 / 0.085         n/r      n/r n/r
top   scan21-b       14,072  5172.96 sign-off     -0.239 -0.356  n/r                   n/r      n/r n/r
top   scan21-c       14,072  5172.96 sign-off     -0.078 -0.368  0.085 (worst)         n/r      n/r n/r
top   scan21         14,072  5172.96 sign-off     +0.108 0       0.281 / 0.088         0        n/r n/r
part  release21c     21,959  1270.56 sign-off     +0.158 0       0.304 / 0.053 (worst) 654      0   447,132
top   release21c     14,087  5172.96 sign-off     +0.035 0       0.299 / 0.101 (worst) 0        0   305,287
part  release22      21,783  1270.56 sign-off     +0.151 0       0.211 / 0.017 (worst) 221      0   447,669
top   release22      14,964  5172.96 sign-off     +0.011 0       0.335 / 0.087 (worst) 3        0   348,878
part  release23      21,825  1270.56 sign-off     +0.217 0       0.303 / 0.052 (worst) 82       0   451,376
top   release23      14,922  5172.96 sign-off     +0.094 0       0.333 / 0.094 (worst) 81       0   333,405
part  release24      22,017  1270.56 sign-off     +0.034 0       0.278 / 0.057 (worst) 624      0   453,761
top   release24      15,054  5172.96 sign-off     -0.296 -2.538  0.302 / 0.105 (worst) 2        0   380,521
part  flow24e        22,017  1270.56 sign-off     +0.202 0       0.216 / 0.055 (worst) 1170     n/r n/r
top   flow24e        14,988  5172.96 sign-off     +0.093 0       0.338 / 0.103 (worst) 6        n/r n/r
part  release24b     22,017  1270.56 sign-off     +0.202 0       0.216 / 0.055 (worst) 1170     0   451,245
top   release24b     14,988  5172.96 sign-off     +0.093 0       0.338 / 0.103 (worst) 6        0   324,712
===== ============== ======= ======= ============ ====== ======= ===================== ======== === =========

The release21c, release22, release23, release24 and release24b rows give sign-off's figures synth_cells and cell_area_um2 for the netlist
and the cell area. The flow's reports gave those columns in the earlier rows, and the two were not compared for the
top.

Release layouts
---------------

The release layouts of 1.0 are those of commit c468e58, partition run part-keep and top run top-38. Their rows
give the figures of the sign-off runs part-keep, full and top-38, full, which the runs record "Full sign-off runs"
describes. The same runs give these figures:

======================== ============================ ============================
figure                   part-keep                    top-38
======================== ============================ ============================
verdict                  SIGNOFF PASS, 29 checks      SIGNOFF OPEN, 29 checks,
                                                      mutants open
outline (um)             1270.56 x 1100               5172.96 x 1279.32
netlist (cells)          21,473                       15,937
cell area (um2)          440,707                      336,020
setup WNS, func slow     +0.057 ns                    +0.101 ns
setup TNS, func slow     0                            0
setup WNS, shift slow    +1.597 ns                    0.000 ns
hold, func slow          +0.274 ns                    +0.339 ns
hold, func fast          +0.104 ns                    +0.097 ns
hold, shift fast         +0.045 ns                    +0.097 ns
router violations        0                            0
DRC markers              0                            0
power, workload          36.4 mW                      171.6 mW
IR drop                  0.046%                       0.32%
======================== ============================ ============================

The top's setup of 0.000 ns in scan shift is the lockup latches, which borrow to the end of their open phase. The
kit's extra DRC rules at the top ran in run top-extra-2 and passed. part-remote and top-34 are the layouts of commit
8b06cf2, judged in full before the weight store's fix, and their rows give the figures of those sign-off runs.

Release 1.1 is release 1.0's layouts with the functional ECO of runs eco1-part and eco1-top (runs record "Release
1.1 weight-store ECO"). The finished row of eco1-part gives the readings of the ECO's timing rounds, on the ECO's
own extraction, and the netlist column the patched RTL as synthesized. The ECO routes incrementally, so it has no
overflow figure. eco1-top is release 1.0's strip database unchanged, with its GDS merged again with the changed
partition.

Release 1.2 is release 1.1's layouts with the functional ECOs of runs eco2-part and eco2-top (runs record "Release
1.2 power ECO"). Their finished rows give the readings of the ECOs' timing rounds on the ECOs' own extraction, and
the netlist column the patched RTL as synthesized. Both route incrementally, so they have no overflow figure.

Sources and gaps
----------------

Figures come from the record that names the run. The rest come from the run's own output that remains:

* The overflow and DRC of part-budgets, part-vias, part-ports, part-remote and px-1, and the netlist, overflow,
  DRC and ECO hold of top-26 to top-34 and cts-b, are taken from the flows' console logs. Each log is matched to
  its run by the ECO slacks or cell counts that the run's record gives.
* The top-23 sign-off row is the recording run of the first full sign-off (TNS from its slack check, area and
  hold from its report), and the setup-margin sign-off row the partition's recording run.
* The netlist of top-32 and top-34 and the area of top-32 are from the summaries of their full sign-off runs,
  which give the area to five digits. The area of top-34 is the one that the record check of release 1.0 holds.
* The rows of top-35, top-36, top-38 and part-keep are from the reports of sign-off runs edge1, edge2 and the
  two full runs.

The placed and tree rows of the top have no TNS or area, since the top's run logs of that time were overwritten
by later runs in the same folder and their records give none. The finished setup of one-lane, lane-budgets and
lockup-net is n/r because the report script then timed the finished layout without its wires. top-9 is given with
the 2,082 tracks of its record. A second global route of the same placement, which kept 20% of Metal3 and is
named in no record, left 501. top-21 stopped in the hook after detailed routing, so it has no figure.

Runs that made no layout
------------------------

These runs checked a layout, a netlist or the bench, and are described in the records named.

================== ===== ========================================= ============================================
run                level judged                                    record
================== ===== ========================================= ============================================
wire delay         top   repeated wires in the band                Wire delay per millimetre
equiv-1 to equiv-3 top   netlists of top-5 and top-22              Top routed
rc-correlation     both  top-23 and the one-lane partition         Extraction against sign-off
handoff-1          both  finished layouts, hand-off views          Hand-off views
so_mut_top,        both  bench, mutants, gatesim, coverage         Mutants at the top
so_mut_part,
so_gate_top,
so_gate_part,
so_cov_top,
so_cov_part
b_top, b_part,     both  bench, coverage, mutants, gatesim         Join after a rejected remote
bm_top, bm_part,
g_top, mb_top,
mb_part, mg_top,
fix_b_top,
fix_b_part
antenna-1          both  GDS of commit 8b06cf2                     Strict antenna check
top-extra-1 to     top   extra DRC rules on top-34, top-38,        Full sign-off runs
top-extra-5              eco1-top and eco2-top
trunk-base         top   clock derates on top-34                   Top clock trunk
so_eco_part_q,     both  bench, frozen and mutants of the ECO's    Release 1.1 weight-store ECO
so_eco_top_q             configurations
eco1-equiv,        part  ECO netlist and release 1.0's netlist     Release 1.1 weight-store ECO
eco1-equiv-bad           against the patched RTL
bench-narrow,      both  bench of release 1.2 on the RTL of        Release 1.2 power ECO
eco2-bench-bad,          releases 1.1 and 1.2, with the top's hold
eco2-bench,              taken out (p_nohold), with one mutant put
p_nohold, p_m29,         in by hand (p_m29), and with a counter of
p_hold                   the hold's cycles (p_hold)
top_eco2_quick     top   bench, coverage and mutants of the top's  Release 1.2 power ECO
                         configuration of release 1.2
eco2-part-1        part  the partition's first full sign-off of    Release 1.2 power ECO
                         release 1.2, before its fanout repair
release5,          both  make signoff in clean checkouts of        Release 1.2 power ECO
release6, ci8,           f482876 and ae4702c, and CI of f482876
ci9                      and 764833f
eco2-equiv,        both  ECO netlists and release 1.1's netlists   Release 1.2 power ECO
eco2-equiv-bad,          against the patched RTL
eco2-equiv-top,
eco2-equiv-top-bad
bench3-bad,        both  bench of release 1.3 on the RTL of        Release 1.3 disable ECO
bench3,                  releases 1.2 and 1.3, and with counters
p3_hold                  of the hold and of remote 0's rem_ready
                         (p3_hold)
quick3             both  design, bench, coverage and mutants of    Release 1.3 disable ECO
                         the patched sources of release 1.3
eco3               both  make eco3 on release 1.2's final          Release 1.3 disable ECO
                         databases, working copy at 8104b45
eco3-equiv,        both  ECO netlists and release 1.2's netlists   Release 1.3 disable ECO
eco3-equiv-bad,          against the patched RTL
eco3-equiv-top,
eco3-equiv-top-bad
so_part3, so_top3  both  full sign-off of release 1.3 with         Release 1.3 disable ECO
                         --record, working copy
checks3,           both  own checks and strict antenna check on    Release 1.3 disable ECO
antenna-3                the layouts of release 1.3
top-extra-6,       top   extra DRC rules on the strip of release   Full sign-off runs
top-extra-6b             1.3; the first ended for want of memory
release7,          both  make signoff and make handoff in two      Release 1.3 disable ECO
release8, ci10,          clean checkouts of e4362cf (release8
ci11                     beside the locked limits), and CI of
                         94642ab and bb22f2e
signoff12          both  make signoff-1.2 on release 1.2's         Release 1.3 disable ECO
                         layouts, working copy at b044cc5
================== ===== ========================================= ============================================

The sign-off runs edge1 and edge2 (runs record "Rows inside the strip's outline") give the rows of top-35 and
top-36, and the full runs of part-remote, top-32, top-34, part-fix, part-keep and top-38 (runs record "Full
sign-off runs") the sign-off rows of those runs.

Records
-------

==================================== ==========================================
record                               runs
==================================== ==========================================
Wire delay per millimetre            wire delay
Partition outline                    plan-outline, full-outline
Read-data registers and macro clocks read-registers, clock-leaves, macro-clock
Walls in the power grid              grid-walls, grid-rebuilt
Hold into the macros                 macro-hold, hold-margin
Scan inputs                          scan-inputs, netlist-update, scan-in-delay
Final outline                        final-outline, scan-in-delay
One-lane partition                   one-lane, lane-budgets, lockup-net,
                                     scan-out-gate, setup-margin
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
                                     mb_top, mb_part, mg_top, fix_b_top,
                                     fix_b_part
Partition emptied by drops           drop-base, drop-a, drop-b
Strict antenna check                 antenna-1
Top clock trunk                      trunk-base, trunk-1 to trunk-3
Full sign-off runs                   part-fix, part-keep, top-38, top-extra-1
                                     to top-extra-6b, part-remote, top-32,
                                     top-34
Strip Liberty with the late derate   derate-probe, strip-liberty-0,
                                     strip-liberty-1, strip-liberty-bad
Release 1.1 weight-store ECO         eco1-part, eco1-top, so_eco_part_q,
                                     so_eco_top_q, eco1-equiv, eco1-equiv-bad
Release 1.2 power ECO                eco2-part, eco2-top, bench-narrow,
                                     eco2-bench-bad, eco2-bench, p_nohold,
                                     p_m29, p_hold, top_eco2_quick, eco2-equiv,
                                     eco2-equiv-bad, eco2-equiv-top,
                                     eco2-equiv-top-bad, eco2-part-1,
                                     release5, release6, ci8, ci9
Release 1.3 disable ECO              bench3-bad, bench3, p3_hold, quick3,
                                     eco3, eco3-equiv to eco3-equiv-top-bad,
                                     so_part3, so_top3, checks3, antenna-3,
                                     release7, release8, ci10, ci11,
                                     signoff12
Release 2.0 power recovery           power13-part, power13-top, base20,
                                     gate-1, gate-2, so20, release20, ci12, ci13,
                                     expA, clock-pin-1 to clock-pin-4,
                                     top-extra-7
Release 2.1 tape-out readiness       scan-enable-20, scan21-a to scan21-c,
                                     scan21, liberty-20, liberty21, mut21-top,
                                     mut13-top, top-extra-8, top-extra-9,
                                     lat-probe, release21, ci14, scan21-port,
                                     rec21-part, rec21-top, top-extra-10 to
                                     top-extra-12, part-decks-20,
                                     part-decks-21, release21b,
                                     rec21-top-power, ci15, ci16, release21c
Release 2.2 functional repairs       bench21, bench22, seeds21, seeds22,
                                     flow22a to flow22i, top22-b to top22-d,
                                     q22-part, q22-top, rec22-part, rec22-top,
                                     full22-part, rec22-top-power, mut22-top,
                                     mut22b-top, three22, ci17, ci18, ci19,
                                     release22
Release 2.3 join repairs             bench22b, bench23, probe37, probe38,
                                     seeds23, flow23a, so23-part, so23-top,
                                     flow23b, rec23-part, rec23-top, release23,
                                     ci20, ci21
Release 2.4 join and tag repairs     bench23b, bench24, seeds24a, seeds24b,
                                     review24, probe41, probe42, probe43,
                                     flow24a to flow24d, so24b-part, rec24-part,
                                     rec24-top-a, rtlcheck, rec24-top, eco24a,
                                     eco24b, release24, ci22, cts24e, flow24e,
                                     flow24f, rec24e-part, rec24e-top,
                                     release24b, ci24
==================================== ==========================================

Later runs
----------

A later run gets its rows at the end of the table above and its record in this list.
