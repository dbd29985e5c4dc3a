# Konin-MRC

Konin-MRC is the uplink maximal-ratio sector combiner of a distributed-antenna head-end chip, in IHP SG13G2 at
153.6 MHz. It takes the post-FFT resource elements of the 16 remotes of one sector, estimates each remote's channel on
reference symbols against a configured reference remote, and combines the 16 branches into one normalized stream for
the uplink framer. The block is a strip between the FFT block (north) and the framer (south): four instances of one
hardened partition (mrc_part, four remotes each) stand in a row, and the top level (mrc_top) in the band below them
broadcasts the reference element, sums the partial sums, normalizes and decodes configuration.

![The strip of release 2.1: four partitions with their SRAM columns above the band, the band's centre magnified below](doc/pictures/mrc_top.png)

The picture is made by `make picture` from the top's GDS and DEF of release 2.1, built in the working copy with the
DEF of run release21c (9be53ac77b0e), without the supply straps. `make picture-part` draws the partition
(doc/pictures/mrc_part.png, release 2.0's).

## Releases

| release | commit | what changed | how it is built |
|---|---|---|---|
| 1.0 | c468e58 | both levels at full size, the partition signed off, the top open on its mutation score | `make signoff` in a checkout of c468e58 |
| 1.1 | f9e8872 | a functional ECO of four gates on 1.0's finished partition: a dropped remote's prefetched weights are cleared | `make signoff-1.1` in a checkout of f9e8872 |
| 1.2 | f482876, with the make fixes 32a1539 and da5f7b9 | functional ECOs on both finished levels of 1.1: a drop takes the dropped remote's weight power back while the combiner's reads are held | `make signoff-1.2` in a checkout of da5f7b9 |
| 1.3 | e4362cf | functional ECOs on both finished levels of 1.2: a disable of a joined remote takes its weight power back as a drop does | `make signoff` in a checkout of e4362cf, which rebuilds 1.0 and applies the three ECOs |
| 2.0 | 2686d34, documents after it | a new implementation of both levels from release 1.3's RTL with clock gates on 26 register groups, for power | `make signoff` in a checkout of fd844f9 |
| 2.1 | 268ff02, documents after it | scan_en timed in scan shift, the kit's extra DRC rules judged on both levels, the strip's hand-off models from flat timing, the interface's latency corrected; release 2.0's RTL, both layouts repaired in their ECO rounds | `make signoff` in a checkout of 268ff02 |

Release 2.0 folds the RTL and bench patches of releases 1.1 to 1.3 into rtl/, tb/ and model/, so rtl/ started as
release 1.3's RTL (a5b0978). The ECO stages of those releases are retired from this tree and stay buildable at their
own commits. The power change is a clock gate through the wrapper mrc_clock_gate on each register group that loads
on few cycles of the workload: the alignment write stages, the reference chain, the start-of-symbol records, the
lane's channel estimation registers and four weight-store groups in the partition, and each output FIFO entry in the
top (runs record "Release 2.0 power recovery"). Ports, interface, latency, outlines and pin positions are release
1.3's.

## Targets and results

Every figure is of release 2.1's layouts (partition DEF b4a67ac018ff, top 9be53ac77b0e) from run release21c,
`make signoff` and `make handoff` in a clean checkout of 268ff02 beside the locked limits, unless its row names
another run. "Sign-off" is the installed `signoff` command, run in full on signoff/mrc_part.toml and
signoff/mrc_top.toml.

| target | specification | result | run |
|---|---|---|---|
| power on the workload, partition | at most 33.0 mW (10% below release 1.3) | 23.25 mW, against 36.72 mW in release 1.3 | sign-off power; power13-part for 1.3 |
| power on the workload, strip | at most 155.5 mW (10% below release 1.3) | 112.81 mW, against 172.85 mW in release 1.3 and 113.53 mW in release 2.0 | sign-off power; power13-top for 1.3 |
| clock, functional | 6.5104 ns (153.6 MHz), setup at slow, hold at slow and fast, 5% OCV | partition: setup +0.158 ns, hold +0.102 ns; top: setup +0.035 ns, hold +0.101 ns | sign-off slack of each level |
| clock, scan shift | 20 ns, scan_en timed as an input | partition: setup +8.625 ns, hold +0.053 ns; top: setup 0.000 ns (the lockup latches borrow), hold +0.101 ns | sign-off slack of each level |
| scan_en in shift | its fall before capture and its rise after it reach every scan enable within one shift period | worst to a scan enable: partition setup +8.642 ns, hold +0.205 ns; top +2.412 ns, +0.195 ns; flat +2.122 ns (u_part2/lane[0].u_lane.psum_q[15], slow), +0.048 ns (u_combine.low_i[33], fast) | `make scan-enable` |
| flat timing across both levels | no violation in either mode | no violation | `make checks-own` |
| partition ports | flat slack non-negative at every port | non-negative at every port of all four instances (13,472 figures), worst setup +0.040 ns (u_part3/rst_n), worst hold +0.082 ns (u_part1/rem_data[139], fast); 0.000 ns at the clock pins in shift, where the lockup latches borrow | `make checks-own` |
| latency | at most 17 cycles | 13 (14 where no other remote of the latest remote's partition delivered the RE earlier) | sign-off bench; routed-netlist simulation: 13 over 3,456 REs |
| reference arrival | same cycle at every partition | same cycles at all four partitions, 576 loads each | routed-netlist simulation |
| throughput | at least 109.375 combined REs per carrier per 1000 cycles | 125 | sign-off bench, run capacity |
| partition utilization | 62% | 62.55% as synthesized with scan twins (the outline's basis); 66.7% finished | `make check-partition` |
| channels between partitions | at most 40 um | 30.24 um | `make check-floorplan-top` |
| strip aspect | at least 4:1 | 4.04:1 (5172.96 x 1279.32 um) | `make check-floorplan-top` |
| outline | at most 7 mm2 | 6.618 mm2 | `make check-floorplan-top` |
| static IR drop | 3% (partition 2%, top 1%) | partition 0.106%, top 0.389%, 0.471% together; no strap over the LEF's current limit | sign-off ir; `make ir-part ir-top` |
| size | partition about 26,000 cells (ceiling 52,000), top about 20,000 | partition 21,959 cells as synthesized, 28,011 finished; top 14,087 as synthesized | sign-off size, record |
| SRAMs | 26 | 26 placed (8 two-port 256x32, 16 of 256x48, 2 of 256x16) | layout |
| testbench | every run passes | 12 of 12 runs on the RTL, both netlists and random starts | sign-off bench, gatesim |
| coverage | 90% of lines and branches | partition 99.47% lines, 98.43% branches; top 99.65% lines, 98.75% branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 20 of 20; top 24 of 30 and 18 of 20 | sign-off mutants |
| DRC, LVS, antenna | clean | clean at both levels; DRC with the kit's main and extra rules at both levels (the strip's extra rules in target signoff-extra-top, each partition a black box passed by its own run); the strict antenna check finds no marker | sign-off drc, lvs, antenna; `make antenna-strict` |
| hand-off views | timing models within 0.02 ns of flat timing; pin orders of release 1.0 | largest difference +0.0107 ns (mrc_top slow, rem_ready[3]); 672 north and 76 south pins in the order of *Konin-MRC integration notes*, which run release20 found equal to release 1.0's | `make handoff` |

Power by group, in mW, at sign-off's typical corner on the workload run, for releases 1.3 and 2.0 (runs
power13-part, power13-top and so20); release 2.1 was not split by group:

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

Release 2.1 is commit 268ff02. Its partition is signed off, and its strip is open on the top's mutation score alone.
In a clean checkout of 268ff02 beside the locked limits (run release21c) sign-off gave:

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The kit's extra DRC rules on the strip (target signoff-extra-top, in the same run) gave `drc PASS, 3 of 3 items`
with no marker, and the partition's sign-off run passed them too. `make signoff` took 104 minutes.
Every own check passed there, and each failing input failed as named; `make handoff` passed every check. CI from a
fresh clone with an empty HOME passed 42 of 42 steps in 911 s (15.2 minutes) at 268ff02 (run ci15), and in 632 s
at 57fff17, whose documents follow the release (run ci16). The runs record
"Release 2.1 tape-out readiness" gives every 2.1 figure with its run.

Closed in release 2.1:

- scan_en is timed in scan shift at both levels as an input with the shift budget, and held at 0 in func
  (*Konin-MRC design review*, P2). *Konin-MRC design specification*, section Modes, states what that covers and that
  at-speed capture is not a mode of this block. The worst figures from scan_en are in the table above; release 2.0's
  strip failed the same check by -1.14 ns (run scan-enable-20). The top's ECO rounds repair scan_en's net, and the
  partition's ECO round moves the loads of scan_en's port net behind its input buffer, which sign-off's port-buffer
  check asks for once scan_en is not constant.
- The kit's extra DRC rules pass on both levels of release 2.1 (the partition in its sign-off run and in
  part-decks-21; the strip in release21c and top-extra-11) and on release 2.0's strip (top-extra-12). The earlier
  runs of the strip had run without the partition's run in their build, so the check streamed the partitions whole
  with the kit's SRAMs inside; their 12,288 off-grid Metal1 pin markers lie in the kit's SRAM cell
  RM_IHPSG13_1P_BLDRV, 768 in each of the 16 partition SRAMs, and none in the top's own shapes. `make signoff` now
  runs the strip's extra rules after the partition's run (target signoff-extra-top).
- The strip's hand-off models are written from flat timing, with both netlists and their parasitics: largest
  difference +0.0107 ns against the 0.02 ns limit, where the partition's model had given +0.0250 ns in release 2.0.
- *Konin-MRC interface*, section Latency, gives edge 11 for the load of out_data with the output empty, and the
  join's case of 13 edges (P11, run lat-probe).
- The top's mutants row in signoff/pending gives what sign-off's mutants group prints on release 2.1's RTL (run
  mut21-top) and on release 1.3's RTL before the gates (a5b0978, run mut13-top).

Open:

- the top's mutation score, 24 of 30 against 26, and 18 of 20 in control (signoff/pending). Sign-off does not try
  the six survivors for equivalence on release 2.1's RTL, since the output FIFO's entry array written under gated
  clocks is a cell that its prover cannot model; on release 1.3's RTL it tries them and proves none equal;
- with remotes joined, a CARRIER write that disables every carrier is never committed, so the lane's own gate stays
  open (P3, a change of function);
- bench weaknesses found by probes: the tags run with the simulator's seed 2 and the skew run with seed 1 fail
  where the case generator assumes a drop position or a backlog length that the interface does not promise; the
  bench seeds its traffic in one process only, so two simulators draw different traffic; with LANES = 2, which is
  not built, reading shows that the RE after a committing start of symbol can take the old carrier order;
- the older bench gaps: the worst hold of about 420 cycles after drops, an enable written again before the power is
  taken back and a disable in the first cycle after reset are derived and not run; a misplaced start of symbol
  before the sector's first join stops the sector for about a subframe; in the carriers run, REs behind a disable's
  hold are left untimed;
- release 1.0 was not rebuilt for the pin-order comparison, which rests on release20's.

## Building and testing

The test command, also run by CI, is

    make ci

It runs the sign-off quick groups (lock, design, bench, coverage and mutants) of both levels, the layout flow at
full size at every level through the ECO stage and the final database, the flow's own checks, the equivalence check
of each level's last netlist against the RTL, the early sign-off checks and the floorplan check, and ends with a line
`N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the whole sign-off of both levels, the
kit's extra DRC rules on the strip after the partition's run has passed (`make signoff-extra-top`), the strict
antenna check, and the project's own checks with their failing inputs (`make checks-own checks-own-bad`). A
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
