# Konin-MRC

Konin-MRC is the uplink maximal-ratio sector combiner of a distributed-antenna head-end chip, in IHP SG13G2 at
153.6 MHz. It takes the post-FFT resource elements of the 16 remotes of one sector, estimates each remote's channel on
reference symbols against a configured reference remote, and combines the 16 branches into one normalized stream for
the uplink framer. The block is a strip between the FFT block (north) and the framer (south): four instances of one
hardened partition (mrc_part, four remotes each) stand in a row, and the top level (mrc_top) in the band below them
broadcasts the reference element, sums the partial sums, normalizes and decodes configuration.

![The strip: four partitions with their SRAM columns above the band, the band's centre magnified below](doc/pictures/mrc_top.png)

The picture is made by `make picture` from the top's GDS and DEF of the release layouts, without the supply straps;
`make picture-part` draws the partition (doc/pictures/mrc_part.png).

## Targets and results

Every figure comes from the layouts of commit c468e58, the release layouts, unless its run names another. A clean
checkout of that commit rebuilds both DEFs with the same SHA-256. "Sign-off" is the installed `signoff` command,
run in full on each level (runs part-keep and top-38 in runs/signoff_runs.rst).

| target | specification | result | run |
|---|---|---|---|
| clock, functional | 6.5104 ns (153.6 MHz), setup at slow, hold at slow and fast, 5% OCV | partition: setup +0.057 ns, hold +0.104 ns; top: setup +0.101 ns, hold +0.097 ns | sign-off of each level |
| clock, scan shift | 20 ns | partition: setup +8.782 ns, hold +0.045 ns; top: setup 0.000 ns (the lockup latches borrow), hold +0.097 ns | sign-off of each level |
| flat timing across both levels | no violation in either mode | no violation; worst +0.057 ns setup (inside the partitions, func, slow), +0.091 ns hold (u_part0/rem_data[123], fast) | `make flat-timing`, extraction per corner |
| partition ports | flat slack non-negative at every port | non-negative at every port of all four instances (13,472 figures), worst +0.110 ns setup (u_part3/psum_i[22]) and +0.091 ns hold; 0.000 ns at the clock pins in shift, where the lockup latches borrow | `make flat-timing` |
| latency | at most 17 cycles | 13 (14 where the latest remote is alone in its partition, or after a reset) | sign-off bench; routed-netlist simulation: 13 over 3,456 REs |
| reference arrival | same cycle at every partition | same cycles at all four partitions, 576 loads each | `make gate-sim`, routed netlists |
| throughput | at least 109.375 combined REs per carrier per 1000 cycles | 125 | sign-off bench, run capacity |
| partition utilization | 62% | 62.15% as synthesized with scan twins (the outline's basis); 64.44% placed, 66.24% finished | `make check-partition` |
| channels between partitions | at most 40 um | 30.24 um | `scripts/check_floorplan.tcl` |
| strip aspect | at least 4:1 | 4.04:1 (5172.96 x 1279.32 um) | `scripts/check_floorplan.tcl` |
| outline | at most 7 mm2 | 6.618 mm2 | `scripts/check_floorplan.tcl` |
| static IR drop | 3% (partition 2%, top 1%) | partition 0.046%, top 0.320%, 0.358% together; straps at most 10.4% of the LEF's current limits | sign-off ir; `make ir-part ir-top` |
| size | partition about 26,000 cells (ceiling 52,000), top about 20,000 | partition 21,473 cells as synthesized (20,891 logic), top 15,937 (15,185 logic) | sign-off size |
| SRAMs | 26 | 26 placed (8 two-port 256x32, 16 of 256x48, 2 of 256x16) | layout |
| testbench | every run passes | 12 of 12 runs, also from random starts | sign-off bench, gatesim |
| coverage | 90% of lines and branches | partition 99.42% lines, 98.30% branches; top 99.63% lines, 98.68% branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 20 of 20; top 24 of 30 and 18 of 20 | sign-off mutants |
| DRC, LVS, antenna | clean | clean at both levels (partition with the kit's extra rules, top with its main rules, and with the extra rules in a run of their own); the strict antenna check finds no marker | sign-off drc, lvs, antenna; `make antenna-strict` |
| power on the workload | | partition 36.4 mW, strip 171.6 mW | sign-off power |

## Status

Verdicts of the full sign-off on the release layouts:

- mrc_part: **SIGNOFF PASS**, 29 checks passed (slack, electrical, DRC with the kit's extra rules, LVS, antenna,
  IR drop, parasitics, equivalence, RTL, gate-level simulation, mutants, coverage and the rest). The partition is
  signed off.
- mrc_top: **SIGNOFF OPEN**, 29 checks passed, among them slack, electrical, DRC, LVS, antenna, routing, IR drop,
  equivalence, RTL and levels; the mutants check stays open (24 of 30 caught against 26). The top, and so the
  design, is not signed off.

The release run was `make signoff` from a clean checkout of commit 8c1f181 (the flow and RTL of c468e58, 56
minutes). It rebuilt both levels with DEFs of the same SHA-256 as the layouts judged above, and ended with:

    SIGNOFF PASS mrc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL mrc_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

The top's mutants check did not run there: the sign-off command could not start its own bench script ("Text file
busy"), and a check that cannot run fails. Run alone in the same checkout it gave 24 of 30 and 18 of 20, OPEN on its
pending row, as in the working copy's full run top-38. The strict antenna check beside it found no marker at either
level. The failed sign-off stopped make before the own checks, which were then run in the same checkout
(`make checks-own checks-own-bad`) and all passed: scan shift through all eight chains at both levels, the
four-state check, flat timing, the routed-netlist workload (latency 13 over 3,456 REs, the reference loaded in the
same cycles at all four partitions), IR drop and strap currents at both levels and the partition's utilization, each
with its bad input seen to fail. `make handoff` there wrote a manifest of 56 files naming commit 8c1f181 with a clean
tree, and all six of its checks pass. `signoff run signoff/mrc_part.toml --release` on the partition gave SIGNOFF
PASS, 30 checks passed. The top was not run with --release, since it does not pass. CI from a fresh clone of 8c1f181
with an empty HOME passed 40 of 40 steps (18 minutes).

Closed:

- both levels at full size from RTL to GDS with all 26 SRAMs, with an ECO stage after routing that is timed with
  sign-off's extraction, and the partition's abstract and one timing view per corner, each written in a session
  of its own;
- the port budgets by class, the extraction of both corners as sign-off extracts them, the top's scan segment at
  the tail of every chain, the utilization check on the outline's basis, the pictures, and the documents against
  the layout as built;
- the strip's rows, rails, straps and LEF within its outline (runs record "Rows inside the strip's outline");
- a partition emptied by REMOTE_EN and joined again combined its first RB with the weights prefetched before it
  emptied; the weight store now clears them, and the reset run covers the case together with a remote rejected
  before the first join (runs record "Join after a rejected remote");
- the clock derates' cost measured by class of path, and a trunk of the top's own built and timed, which was not
  better than the tree builder's (runs record "Top clock trunk");
- flat timing of both levels with extracted parasitics per corner, in both modes at the slow and fast corners,
  with the per-port table of flat against budgeted slack, every partition port non-negative;
- scan shift through all eight chains at both levels, the four-state check on the RTL and the routed netlists,
  the routed-netlist simulation of latency and reference arrival, the IR drop per rail with strap currents, the
  floorplan and utilization checks, the strict antenna check, and the equivalence of each level's final netlist
  with its RTL;
- the top's DRC with the kit's extra rules, in a run of its own (top-extra-2 in runs/signoff_runs.rst), since the
  top's sign-off leaves them out as a release does above 10,000 cells;
- the hand-off views with their manifest and the pin-order check.

Open:

- the top's mutation score, 24 of 30 against 26 (signoff/pending gives each survivor and why no specified input
  shows it);
- a misplaced start of symbol in a partition's leading remote before the sector's first join rejects a trailing
  remote and stops the sector for about a subframe, even within the 128-element skew, as *Konin-MRC interface*,
  section Joining the sector, describes; the reset run covers it;
- a partition whose joined remotes are all dropped by the alignment check keeps the weights prefetched before the
  drops, and would combine them into the first RB after its next join; this follows from the RTL and no run
  covers it;
- the strip's timing model states its output delays without the 5% late derate, about 5% earlier than flat timing
  at the slow corner (see *Konin-MRC integration notes*).

The figures of this README come from the layouts of commit c468e58 and the runs they name.

## Building and testing

The test command, also run by CI, is

    make ci

It runs the sign-off quick groups (lock, design, bench, coverage and mutants) at both levels, the layout flow at
full size at every level through the ECO stage and the final database, the flow's own checks, the equivalence check
of the last netlist against the RTL, the early sign-off checks, and the floorplan check, and ends with a line
`N passed, N failed`. `make signoff` rebuilds every level from a clean checkout to GDS and runs the whole sign-off of
both levels, the strict antenna check beside it (`make antenna-strict`, about half an hour) and the project's own
checks. `make clock-arrivals` gives the clock at the registers of both levels. `make handoff` builds the hand-off views from the finished layouts into
build/handoff/ with a manifest (see *Konin-MRC integration notes*).

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the IHP SG13G2 kit, OpenROAD, KLayout, Verilator, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool
runs each step. `build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: data flow, units, pipeline, memories, clocking, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, arithmetic, and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan and of the implementation, fixes and the runs that cover them |
| [doc/budgets.rst](doc/budgets.rst) | partition port budgets by class |
| [doc/floorplan.rst](doc/floorplan.rst) | strip floorplan, with the partition's picture |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [runs/runs.rst](runs/runs.rst) | table of layout runs and records of the runs that decided something |
