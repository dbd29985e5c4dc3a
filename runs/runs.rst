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
============== ======= ======= ============ ====== ====== =============== ======== === =========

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
==================================== ==========================================
