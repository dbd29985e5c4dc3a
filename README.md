# Konin-MRC

Konin-MRC is the uplink maximal-ratio sector combiner of a distributed-antenna head-end chip, in IHP SG13G2 at
153.6 MHz. It takes the post-FFT resource elements of the 16 remotes of one sector, estimates each remote's channel on
reference symbols against a configured reference remote, and combines the 16 branches into one normalized stream for
the uplink framer. The block is a strip between the FFT block (north) and the framer (south): four instances of one
hardened partition (mrc_part, four remotes each) stand in a row, and the top level (mrc_top) in the band below them
broadcasts the reference element, sums the partial sums, normalizes and decodes configuration.

![The strip of release 2.0: four partitions with their SRAM columns above the band, the band's centre magnified below](doc/pictures/mrc_top.png)

The picture is made by `make picture` from the top's GDS and DEF of release 2.0 (run gate-2), without the supply
straps. `make picture-part` draws the partition (doc/pictures/mrc_part.png).

## Releases

| release | commit | what changed | how it is built |
|---|---|---|---|
| 1.0 | c468e58 | both levels at full size, the partition signed off, the top open on its mutation score | `make signoff` in a checkout of c468e58 |
| 1.1 | f9e8872 | a functional ECO of four gates on 1.0's finished partition: a dropped remote's prefetched weights are cleared | `make signoff-1.1` in a checkout of f9e8872 |
| 1.2 | f482876, with the make fixes 32a1539 and da5f7b9 | functional ECOs on both finished levels of 1.1: a drop takes the dropped remote's weight power back while the combiner's reads are held | `make signoff-1.2` in a checkout of da5f7b9 |
| 1.3 | e4362cf | functional ECOs on both finished levels of 1.2: a disable of a joined remote takes its weight power back as a drop does | `make signoff` in a checkout of e4362cf, which rebuilds 1.0 and applies the three ECOs |
| 2.0 | 2686d34, documents after it | a new implementation of both levels from release 1.3's RTL with clock gates on 26 register groups, for power | `make signoff` in this tree |

Release 2.0 folds the RTL and bench patches of releases 1.1 to 1.3 into rtl/, tb/ and model/, so rtl/ started as
release 1.3's RTL (a5b0978). The ECO stages of those releases are retired from this tree and stay buildable at their
own commits. The power change is a clock gate through the wrapper mrc_clock_gate on each register group that loads
on few cycles of the workload: the alignment write stages, the reference chain, the start-of-symbol records, the
lane's channel estimation registers and four weight-store groups in the partition, and each output FIFO entry in the
top (runs record "Release 2.0 power recovery"). Ports, interface, latency, outlines and pin positions are release
1.3's.

## Targets and results

Every figure is of release 2.0's layouts from the sign-off runs so20-part and so20-top and the project's own checks
of run so20 (`make signoff` in the working copy at 2686d34), unless its row names another run. The clean checkout's
run release20 built the same DEFs and gave the same verdicts. "Sign-off" is the
installed `signoff` command, run in full on signoff/mrc_part.toml and signoff/mrc_top.toml.

| target | specification | result | run |
|---|---|---|---|
| power on the workload, partition | at most 33.0 mW (10% below release 1.3) | 23.25 mW, against 36.72 mW in release 1.3 | sign-off power; power13-part for 1.3 |
| power on the workload, strip | at most 155.5 mW (10% below release 1.3) | 113.53 mW, against 172.85 mW in release 1.3 | sign-off power; power13-top for 1.3 |
| clock, functional | 6.5104 ns (153.6 MHz), setup at slow, hold at slow and fast, 5% OCV | partition: setup +0.158 ns, hold +0.102 ns; top: setup +0.111 ns, hold +0.088 ns | sign-off slack of each level |
| clock, scan shift | 20 ns | partition: setup +1.589 ns, hold +0.053 ns; top: setup 0.000 ns (the lockup latches borrow), hold +0.088 ns | sign-off slack of each level |
| flat timing across both levels | no violation in either mode | no violation | `make checks-own` |
| partition ports | flat slack non-negative at every port | non-negative at every port of all four instances (13,472 figures), worst setup +0.104 ns (u_part0/align_go), worst hold +0.035 ns (u_part3/rem_data[121], fast); 0.000 ns at the clock pins in shift, where the lockup latches borrow | `make checks-own` |
| latency | at most 17 cycles | 13 (14 where the latest remote is alone in its partition, or after a reset) | sign-off bench; routed-netlist simulation: 13 over 3,456 REs |
| reference arrival | same cycle at every partition | same cycles at all four partitions, 576 loads each | routed-netlist simulation |
| throughput | at least 109.375 combined REs per carrier per 1000 cycles | 125 | sign-off bench, run capacity |
| partition utilization | 62% | 62.55% as synthesized with scan twins (the outline's basis); 66.7% finished | `make check-partition` |
| channels between partitions | at most 40 um | 30.24 um | `make check-floorplan-top` |
| strip aspect | at least 4:1 | 4.04:1 (5172.96 x 1279.32 um) | `make check-floorplan-top` |
| outline | at most 7 mm2 | 6.618 mm2 | `make check-floorplan-top` |
| static IR drop | 3% (partition 2%, top 1%) | partition 0.106%, top 0.316%, 0.398% together; no strap over the LEF's current limit | sign-off ir; `make ir-part ir-top` |
| size | partition about 26,000 cells (ceiling 52,000), top about 20,000 | partition 21,959 cells as synthesized, 28,011 placed; top 14,072 | sign-off size |
| SRAMs | 26 | 26 placed (8 two-port 256x32, 16 of 256x48, 2 of 256x16) | layout |
| testbench | every run passes | 12 of 12 runs on the RTL, both netlists and random starts | sign-off bench, gatesim |
| coverage | 90% of lines and branches | partition 99.47% lines, 98.43% branches; top 99.65% lines, 98.75% branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 20 of 20; top 24 of 30 and 18 of 20 | sign-off mutants |
| DRC, LVS, antenna | clean | clean at both levels with the main rules; the strict antenna check finds no marker; the top's extra rules are unchecked (run top-extra-7 had not ended, and its back deck had written 12,288 off-grid Metal1 pin markers that the check had not judged) | sign-off drc, lvs, antenna; `make antenna-strict` |

Power by group, in mW, at sign-off's typical corner on the workload run:

| group | partition 1.3 | partition 2.0 | strip 1.3 | strip 2.0 |
|---|---|---|---|---|
| clock network | 6.521 | 4.113 | 33.201 | 20.961 |
| registers | 18.093 | 9.271 | 84.658 | 45.989 |
| combinational | 8.420 | 6.193 | 40.248 | 31.873 |
| macros | 3.682 | 3.675 | 14.735 | 14.707 |
| leakage | 0.007 | 0.007 | 0.033 | 0.033 |
| total | 36.717 | 23.253 | 172.847 | 113.533 |

The split by unit and each gated group's saving against its estimate are in the runs record "Release 2.0 power
recovery".

## Status

Verdicts of `make signoff` in a clean checkout of 2686d34 beside the locked limits (run release20, 23 minutes),
which built the same DEFs as the working copy at both levels and ended with make's exit status 0:

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

- mrc_part: **SIGNOFF PASS**. The partition is signed off.
- mrc_top: **SIGNOFF OPEN** on its mutation score alone (24 of 30 against 26), as in every release before it. The
  top, and so the design, is not signed off.

In the same run every own check passed on release 2.0's layouts, and each one's failing input failed as named:
scan shift through all eight chains at both levels, the four-state check, flat timing with every partition port
non-negative, the routed-netlist workload, IR drop and strap currents, utilization, the strict antenna check and
the floorplan check. `make handoff` there wrote 67 files, with the pin orders equal to release 1.0's, and six of its
seven checks pass; the Liberty check misses its 0.02 ns limit by 0.005 ns on the strip's rem_ready at the slow
corner (below). CI from a fresh clone with an empty HOME passed 40 of 40 steps in 5.0 minutes at 0a27833 (run ci12) and in 5.5
minutes at e64a19f, with the documents (run ci13).

Closed in release 2.0:

- the power targets: the partition is 36.7% below release 1.3 and the strip 34.3% (runs record "Release 2.0 power
  recovery");
- the bench equals the locked one, and the patches of releases 1.1 to 1.3 are folded into the sources;
- the partition's timing view no longer states a minimum period above the clock period, which failed the top's slack
  check in run gate-1.

Open:

- the strip's hand-off Liberty gives rem_ready up to 0.025 ns later than flat timing at the slow corner, against a
  limit of 0.02 ns. The strip's model lumps each partition's 400 um clock input wire into its clk pin, and three
  changes to the partition's clock input each broke the strip's timing when the strip was built again on the new
  views (runs record "Release 2.0 power recovery", section Hand-off views; listed in signoff/pending);
- the kit's extra DRC rules on the strip of release 2.0, whose run top-extra-7 had not ended at landing (runs record
  "Full sign-off runs");
- the top's mutation score, 24 of 30 against 26, with release 1.3's six survivors (signoff/pending gives each and why
  no specified input shows it);
- the paths from scan_en to the scan enables and the clock gates' test enables are not timed, since scan_en is held
  by case analysis in both of the specification's modes (*Konin-MRC design review*, P2);
- with remotes joined, a CARRIER write that disables every carrier is never committed, so the lane's own gate stays
  open (*Konin-MRC design review*, P3);
- *Konin-MRC interface*, section Latency, gives edge 12 for the load of out_data after align_go where its partition
  timing gives edge 11; the interface does not change in this release (*Konin-MRC design review*, P11);
- the worst hold of about 420 cycles after drops at the worst spacing, an enable written again before the power is
  taken back, and a disable in the first cycle after reset are derived and not run;
- a misplaced start of symbol in a partition's leading remote before the sector's first join stops the sector for
  about a subframe, and RB 0 of the next symbol is combined with another RB's weights, as *Konin-MRC interface*,
  section Joining the sector, describes;
- in the carriers run, REs behind a disable's hold stay queued to the end of the run, so their latency is left
  untimed there.

## Building and testing

The test command, also run by CI, is

    make ci

It runs the sign-off quick groups (lock, design, bench, coverage and mutants) of both levels, the layout flow at
full size at every level through the ECO stage and the final database, the flow's own checks, the equivalence check
of each level's last netlist against the RTL, the early sign-off checks and the floorplan check, and ends with a line
`N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the whole sign-off of both levels, the
strict antenna check, and the project's own checks with their failing inputs (`make checks-own checks-own-bad`). A
failed sign-off run stops none of the checks, and the target then fails at the end. `make handoff` builds the
hand-off views into build/handoff/ with a manifest (see *Konin-MRC integration notes*).
`scripts/power_breakdown.py` splits sign-off's instance power of a level by group and by unit.

Required tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the IHP SG13G2 kit, OpenROAD, KLayout, Verilator, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool
runs each step. `build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: data flow, units, pipeline, memories, clocking, power and clock gating, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, arithmetic, and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan and of the implementation, fixes and the runs that cover them |
| [doc/budgets.rst](doc/budgets.rst) | partition port budgets by class |
| [doc/floorplan.rst](doc/floorplan.rst) | strip floorplan, with the partition's picture |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [runs/runs.rst](runs/runs.rst) | table of layout runs and records of the runs that decided something |
