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

Every figure comes from the release layouts, built at commit 8b06cf2, unless its run names another. "Sign-off" is
the installed `signoff` command, run in full on each level.

| target | specification | result | run |
|---|---|---|---|
| clock, functional | 6.5104 ns (153.6 MHz), setup at slow, hold at slow and fast, 5% OCV | partition: setup +0.138 ns, hold +0.104 ns; top: setup +0.065 ns, hold +0.098 ns | sign-off of each level |
| clock, scan shift | 20 ns | partition: setup +1.597 ns, hold +0.041 ns; top: setup 0.000 ns (the lockup latches borrow), hold +0.098 ns | sign-off of each level |
| flat timing across both levels | no violation in either mode | no violation; worst setup +0.072 ns (u_part3/rst_n, func, slow), worst hold +0.068 ns (u_part0/rem_data[18], fast) | `make flat-timing`, extraction per corner |
| partition ports | flat slack non-negative at every port | non-negative at every port of all four instances (13,472 figures); 0.000 ns at the clock pins in shift, where the lockup latches borrow | `make flat-timing` |
| latency | at most 17 cycles | 13 (14 where the latest remote is alone in its partition, or after a reset) | sign-off bench; routed-netlist simulation: 13 over 3,456 REs |
| reference arrival | same cycle at every partition | same cycles at all four partitions, 576 loads each | `make gate-sim`, routed netlists |
| throughput | at least 109.375 combined REs per carrier per 1000 cycles | 125 | sign-off bench, run capacity |
| partition utilization | 62% | 62.20% as synthesized with scan twins (the outline's basis); 64.61% placed, 66.27% finished | `make check-partition` |
| channels between partitions | at most 40 um | 30.24 um | `scripts/check_floorplan.tcl` |
| strip aspect | at least 4:1 | 4.04:1 (5172.96 x 1279.32 um) | `scripts/check_floorplan.tcl` |
| outline | at most 7 mm2 | 6.618 mm2 | `scripts/check_floorplan.tcl` |
| static IR drop | 3% (partition 2%, top 1%) | partition 0.051%, top 0.565%, 0.616% together; straps at most 10.2% of the LEF's current limits | sign-off ir; `make ir-part ir-top` |
| size | partition about 26,000 cells (ceiling 52,000), top about 20,000 | partition 21,503 cells as synthesized (20,976 logic), top 15,695 (15,026 logic) | sign-off size |
| SRAMs | 26 | 26 placed (8 two-port 256x32, 16 of 256x48, 2 of 256x16) | layout |
| testbench | every run passes | 12 of 12 runs, also from random starts | sign-off bench |
| coverage | 90% of lines and branches | partition 99.4% lines, 98.3% branches; top 99.6% lines, 98.7% branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 20 of 20; top 24 of 30 and 18 of 20 | sign-off mutants |
| DRC, LVS, antenna | clean | clean at both levels (partition with the kit's extra rules, top with its main rules) | sign-off drc, lvs, antenna |
| power on the workload | | partition 36.3 mW, strip 170.0 mW | sign-off power |

## Status

Release 1.0 is commit 8b06cf2. From a clean checkout of it, `make signoff` rebuilt both levels and ran the
whole sign-off of each and the project's own checks, and `make handoff` built the views (see below for the verdicts
of that run).

Verdicts of the full sign-off on the release layouts:

- mrc_part: **SIGNOFF PASS**, 29 checks passed (slack, electrical, DRC with the kit's extra rules, LVS, antenna,
  IR drop, parasitics, equivalence, RTL, gate-level simulation, mutants, coverage and the rest). The partition is
  signed off.
- mrc_top: **SIGNOFF OPEN**, 29 checks passed, among them slack, electrical, DRC, LVS, antenna, routing, IR drop,
  equivalence, RTL and levels; the mutants check stays open (24 of 30 caught against 26). The top, and so the
  design, is not signed off.

The release run, `make signoff` from a clean checkout of 8b06cf2 (53 minutes), ended with:

    SIGNOFF PASS mrc_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

and every own check passed on those layouts: scan shift through all eight chains at both levels, the four-state
check, flat timing, the routed-netlist workload (latency 13 over 3,456 REs, the reference loaded in the same cycles
at all four partitions), IR drop and strap currents at both levels and the partition's utilization, each with its
bad input seen to fail. `make handoff` at 8b06cf2 wrote a manifest of 56 files whose six checks pass. The lock is not
applicable in a clean checkout; the working copy's runs passed it. `signoff run signoff/mrc_part.toml --release`
on the same partition layout gave SIGNOFF PASS, 30 checks passed. The top was not run with --release, since it did
not pass.

Closed:

- both levels at full size from RTL to GDS with all 26 SRAMs, with an ECO stage after routing that is timed with
  sign-off's extraction, and the partition's abstract and one timing view per corner;
- the port budgets by class, the extraction of both corners as sign-off extracts them, the top's scan segment at
  the tail of every chain, the utilization check on the outline's basis, the pictures, and the documents against
  the layout as built;
- flat timing of both levels with extracted parasitics per corner, in both modes at the slow and fast corners,
  with the per-port table of flat against budgeted slack, every partition port non-negative;
- scan shift through all eight chains at both levels, the four-state check on the RTL and the routed netlists,
  the routed-netlist simulation of latency and reference arrival, the IR drop per rail with strap currents, the
  floorplan and utilization checks, and the equivalence of each level's final netlist with its RTL;
- the hand-off views with their manifest and the pin-order check.

Open:

- the top's mutation score, 24 of 30 against 26 (signoff/pending gives each survivor and why no specified input
  shows it);
- 5% variation on the clock paths still costs 0.37 ns on the worst path of the top, whose registers are 3.9 ns
  behind clk at the slow corner; the top's setup margin is +0.065 ns at sign-off. A clock trunk of the top's own
  was not built;
- a misplaced start of symbol in a partition's leading remote, before the sector's first join, rejects a trailing
  remote and stops the sector for about a subframe, even within the 128-element skew; the behaviour is described
  in *Konin-MRC interface*, section Joining the sector, and no run covers it;
- the strip's timing model states its output delays without the 5% late derate, up to 0.29 ns earlier than flat
  timing at the slow corner, and its LEF's obstructions and the top's TopMetal1 straps reach 0.63 um past the
  outline at the south and north edges;
- the top's DRC ran with the kit's main rules; its extra rules were not run at the top (see signoff/mrc_top.toml).

The figures of this README come from the release layouts of commit 8b06cf2 and the runs they name.

## Building and testing

The test command, also run by CI, is

    make ci

It runs the sign-off quick groups (lock, design, bench, coverage and mutants) at both levels, the layout flow at
full size at every level through the ECO stage and the final database, the flow's own checks, the equivalence check
of the last netlist against the RTL, the early sign-off checks, and the floorplan check, and ends with a line
`N passed, N failed`. `make signoff` rebuilds every level from a clean checkout to GDS and runs the whole sign-off of
both levels and the project's own checks. `make handoff` builds the hand-off views from the finished layouts into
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
