# Konin-MRC

Konin-MRC is the uplink maximal-ratio sector combiner of a distributed-antenna head-end chip, in IHP SG13G2 at
153.6 MHz. It takes the post-FFT resource elements of the 16 remotes of one sector, estimates each remote's channel on
reference symbols against a configured reference remote, and combines the 16 branches into one normalized stream for
the uplink framer. The block is a strip between the FFT block (north) and the framer (south): four instances of one
hardened partition (mrc_part, four remotes each) stand in a row, and the top level (mrc_top) in the band below them
broadcasts the reference element, sums the partial sums, normalizes and decodes configuration.

![The top level after routing: four partitions with their SRAM strips above the band, reciprocal tables at the east end](doc/pictures/mrc_top.png)

The picture is made by `make picture` from the top's GDS at commit 1a75aba, with the partitions merged.

## Targets and results

Figures name the run that made them. "Sign-off" is the installed `signoff` command; the partition's full run
was made on the layout built at commit eaec854 (its RTL has not changed since 2c67037), the top's on the layout of
commit 1a75aba with the constraints of 1cf901a.

| target | specification | result | run |
|---|---|---|---|
| clock, functional | 6.5104 ns (153.6 MHz), setup at slow, hold at slow and fast, 5% OCV | partition: setup +0.261 ns, hold +0.097 ns; top: setup -0.294 ns at 32 endpoints against the partition's input budget, hold met | sign-off of each level |
| clock, scan shift | 20 ns | partition: setup +1.723 ns, hold +0.015 ns; top: setup and hold met | sign-off of each level |
| flat timing across both levels | no violation in either mode | no violation; worst partition port +0.138 ns setup, +0.056 ns hold | `make flat-timing`, flow extraction |
| partition ports | flat slack non-negative at every port | non-negative at all ports of all four instances | `make flat-timing` |
| latency | at most 17 cycles | 13 (14 where the latest remote is alone in its partition, or after a reset) | sign-off bench; routed-netlist simulation: 13 over 3,456 REs |
| reference arrival | same cycle at every partition | same cycle in all 576 loads | `make gate-sim`, routed netlists |
| throughput | at least 109.375 combined REs per carrier per 1000 cycles | 125 | sign-off bench, run capacity |
| partition utilization | 62% | 62.0% as synthesized with scan flops; 64.2% placed, 66.1% finished | runs: one_lane |
| channels between partitions | at most 40 um | 30.24 um | `scripts/check_floorplan.tcl` |
| strip aspect | at least 4:1 | 4.05:1 (5172.96 x 1277.66 um) | `scripts/check_floorplan.tcl` |
| outline | at most 7 mm2 | 6.609 mm2 | `scripts/check_floorplan.tcl` |
| static IR drop | 3% (partition 2%, top 1%) | both levels within their shares (partition 0.05%) | sign-off ir |
| size | partition about 26,000 cells (ceiling 52,000), top about 20,000 (ceiling 40,000) | partition 20,726 logic cells, top about 16,000 | partition sign-off; top synthesis |
| SRAMs | 26 | 26 placed (8 two-port 256x32, 16 of 256x48, 2 of 256x16) | layout |
| testbench | every run passes | 12 of 12 runs, also from random starts | sign-off bench |
| coverage | 90% of lines and branches | partition 99.4% lines, 98.3% branches; top passes | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 20 of 20; top 23 of 30 and 18 of 20 | sign-off mutants |
| DRC, LVS, antenna | clean | clean at both levels (top: the kit's main rules) | sign-off drc, lvs, antenna |

## Status

The partition is built with one lane (carriers 0 and 1), the smaller of the two sizes the requirements accept,
since two lanes give 34,900 cells and a strip of about 8.3 mm2. The sector therefore carries two carriers of each
remote. RTL freeze is declared at commit 1a75aba; later RTL changes need a reason from a report, a review or a
failing test.

Closed:

- both levels placed, clock-tree built, routed and streamed to GDS at full size, with all 26 SRAMs, no router
  violation, and the partition's abstract and one Liberty view per corner;
- the top's full sign-off: 23 checks pass, among them placement, grid, routing, antenna, IR drop, DRC, LVS,
  electrical, clocks and power;
- the partition's full sign-off: every check passes except three that were fixed after that run (gatesim, by
  holding reset from time zero in the bench; mutants, now 26 of 30; record, now written in runs/signoff.csv), each
  confirmed by a run of that check alone, not by a second full run;
- flat timing of both levels with extracted parasitics, in both modes at the slow and fast corners, with the
  per-port table of flat against budgeted slack (build/checks/flat/table.txt);
- scan shift through all eight chains at both levels, the four-state check on the RTL and the routed netlists, and
  the routed-netlist simulation of latency and reference arrival;
- the equivalence of each level's last netlist with its RTL.

Open, each listed in signoff/pending with its figure (runs/signoff_runs.rst gives the causes):

- the top misses setup by 0.294 ns at 32 endpoints at sign-off: the reference from the centre register to u_part0
  against the partition's input budget of 1.35 ns. Flat timing of the same layouts meets, so the input budget of the
  ports that land in registers is to be derived again;
- the top's levels check, since the partition's last full run predates the change of 1a75aba and says FAIL on three
  checks that were fixed after it (each confirmed alone);
- the top's mutation score over all modules, 23 of 30 against 26: six survivors change no port under the
  specification and the tool could not prove them;
- sign-off's equivalence and RTL checks of the top see the top's own scan segment between u_part1 and u_part2,
  which they cannot be told about (`tool:` rows); `make equiv-top` stands in and proves the final netlist equal;
- the design is not signed off: no run has given SIGNOFF PASS at either level.

Flat timing and the routed-netlist checks use the flow's single extraction for both corners, not sign-off's per
corner. The figures of this README come from the commits named above; the README itself is at the commit that
carries it.

## Building and testing

The test command, also run by CI, is

    make ci

It runs the sign-off quick groups (lock, design, bench, coverage and mutants) at both levels, the layout flow at
full size at every level, the flow's own checks, the equivalence check of the last netlist against the RTL, the early
sign-off checks, and the floorplan check, and ends with a line `N passed, N failed`. `make signoff` rebuilds every level
from a clean checkout to GDS and runs the whole sign-off and the project's own checks.

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. `build/`
may be a link to a folder elsewhere; every result is rebuilt from the committed files.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: data flow, units, pipeline, memories, clocking, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, arithmetic, and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/budgets.rst](doc/budgets.rst) | partition port budgets |
| [doc/floorplan.rst](doc/floorplan.rst) | strip floorplan |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [runs/runs.rst](runs/runs.rst) | table of layout runs and records of the runs that decided something |
