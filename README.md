# Konin-MRC

Konin-MRC is the uplink maximal-ratio sector combiner of a distributed-antenna head-end chip, in IHP SG13G2 at
153.6 MHz. It takes the post-FFT resource elements of the 16 remotes of one sector, estimates each remote's channel on
reference symbols against a configured reference remote, and combines the 16 branches into one normalized stream for
the uplink framer. The block is a strip between the FFT block (north) and the framer (south): four instances of one
hardened partition (mrc_part, four remotes each) stand in a row, and the top level (mrc_top) in the band below them
broadcasts the reference element, sums the partial sums, normalizes and decodes configuration.

![The strip of release 2.4: four partitions with their SRAM columns above the band, the band's centre magnified below](doc/pictures/mrc_top.png)

The picture is made by `make picture` from the top's GDS and DEF of release 2.4, built in the working copy with the
DEF of run release24b (0d60aa064fb4), without the supply straps. `make picture-part` draws the partition
(doc/pictures/mrc_part.png, release 2.4's, DEF e0128a9d3b49).

## Releases

| release | commit | what changed | how it is built |
|---|---|---|---|
| 1.0 | c468e58 | both levels at full size, the partition signed off, the top open on its mutation score | `make signoff` in a checkout of c468e58 |
| 1.1 | f9e8872 | a functional ECO of four gates on 1.0's finished partition: a dropped remote's prefetched weights are cleared | `make signoff-1.1` in a checkout of f9e8872 |
| 1.2 | f482876, with the make fixes 32a1539 and da5f7b9 | functional ECOs on both finished levels of 1.1: a drop takes the dropped remote's weight power back while the combiner's reads are held | `make signoff-1.2` in a checkout of da5f7b9 |
| 1.3 | e4362cf | functional ECOs on both finished levels of 1.2: a disable of a joined remote takes its weight power back as a drop does | `make signoff` in a checkout of e4362cf, which rebuilds 1.0 and applies the three ECOs |
| 2.0 | 2686d34, documents after it | a new implementation of both levels from release 1.3's RTL with clock gates on 26 register groups, for power | `make signoff` in a checkout of fd844f9 |
| 2.1 | 268ff02, documents after it | scan_en timed in scan shift, the kit's extra DRC rules judged on both levels, the strip's hand-off models from flat timing, the interface's latency corrected; release 2.0's RTL, both layouts repaired in their ECO rounds | `make signoff` in a checkout of 268ff02 |
| 2.2 | d5f7a14, documents after it | repairs of eleven faults of release 2.1's RTL at the ports, each with a test that fails on 2.1's RTL, and a new implementation of both levels from the repaired RTL | `make signoff` in a checkout of d5f7a14 |
| 2.3 | f71835c, documents after it | repairs of two join faults of release 2.2's RTL, each with a bench case that fails on 2.2's RTL, and a new implementation of both levels from the repaired RTL | `make signoff` in a checkout of f71835c |
| 2.4 | ebd338e, documents after it | repairs of a join fault and of the tag of an RE read by no partition in release 2.3's RTL, each with a bench case that fails on 2.3's RTL, two new partition ports, and a new implementation of both levels, the partition's lane clock gate placed at its clock pin | `make signoff` in a checkout of ebd338e |

Release 2.0 folds the RTL and bench patches of releases 1.1 to 1.3 into rtl/, tb/ and model/, so rtl/ started as
release 1.3's RTL (a5b0978). The ECO stages of those releases are kept in eco/release13/ (and their hook in
tools/retired/), outside the build and CI; they run at their own commits, f9e8872, da5f7b9 and e4362cf. The power
change is a clock gate through the wrapper mrc_clock_gate on each register group that loads on few cycles of the
workload (runs record "Release 2.0 power recovery"). Release 2.2 repairs joins, take-backs of weight power, the first
RB after an empty sector, skipped estimates, the carrier order with LANES = 2 and the RECIP tables at reset (runs
record "Release 2.2 functional repairs"), and lays both levels out again with release 2.1's flow. Release 2.3 repairs
two joins that stopped the sector for good (runs record "Release 2.3 join repairs") and lays both levels out again
with release 2.2's flow, whose partition ECO round now keeps scan_en's input buffer within its fanout limit. Release
2.4 repairs a join that a remote whose partition did not track it could stop, and the tag of an RE read after a
write that empties the sector (runs record "Release 2.4 join and tag repairs"). Its partition has two more ports,
align_passed and align_past, and both levels are laid out again with release 2.3's flow, except that the partition's
lane clock gate is placed beside its clock pin before the tree is built (8253ecd): at 84a4338, with the gate where
placement left it, the partition's tree was 0.41 ns deeper and the strip missed setup by 0.296 ns (run release24).
None of these releases needs an ECO patch of an earlier layout. The outlines and the strip's pins are release 1.3's.

## Targets and results

Every figure is of release 2.4's layouts (partition DEF e0128a9d3b49, top 0d60aa064fb4) from run release24b,
`make signoff` and `make handoff` in a clean checkout of ebd338e beside the locked limits, unless its row names
another run. "Sign-off" is the installed `signoff` command, run in full on signoff/mrc_part.toml and
signoff/mrc_top.toml.

| target | specification | result | run |
|---|---|---|---|
| power on the workload, partition | at most 33.0 mW (10% below release 1.3) | 23.54 mW, against 36.72 mW in release 1.3 | sign-off power; power13-part for 1.3 |
| power on the workload, strip | at most 155.5 mW (10% below release 1.3) | 114.67 mW, against 172.85 mW in release 1.3 and 114.45 mW in release 2.3 | sign-off power; power13-top for 1.3 |
| clock, functional | 6.5104 ns (153.6 MHz), setup at slow, hold at slow and fast, 5% OCV | partition: setup +0.202 ns, hold +0.316 ns (slow), +0.102 ns (fast); top: setup +0.093 ns, hold +0.338 ns (slow), +0.103 ns (fast) | sign-off slack of each level |
| clock, scan shift | 20 ns, scan_en timed as an input | partition: setup +8.655 ns, hold +0.055 ns (fast); top: setup 0.000 ns (the lockup latches borrow), hold +0.103 ns | sign-off slack of each level |
| scan_en in shift | its fall before capture and its rise after it reach every scan enable within one shift period | worst to a scan enable: partition setup +8.654 ns, hold +0.149 ns; top +2.303 ns, +0.224 ns; flat +0.889 ns (u_part3/u_align.u_tags.u_record_gate, slow), +0.127 ns (u_combine.low_q[40], fast) | `make scan-enable` |
| flat timing across both levels | no violation in either mode | no violation: worst setup +0.093 ns (u_part0/pwr_data[15], slow), worst hold +0.102 ns (u_part1/clk, fast) | `make checks-own` |
| partition ports | flat slack non-negative at every port | non-negative at every port of the 13,536 figures: worst setup +0.093 ns (u_part0/pwr_data[15], slow), worst hold +0.109 ns (u_part0/rem_data[138], fast); rem_valid has +0.529 ns flat and +0.288 ns through the partition's view | `make checks-own` |
| latency | at most 17 cycles | 13 (13 or 14 where no other joined remote of the latest remote's partition delivered the RE earlier) | sign-off bench; routed-netlist simulation: 13 over 3,456 REs |
| reference arrival | same cycle at every partition | same cycles at all four partitions, 576 loads each | routed-netlist simulation |
| throughput | at least 109.375 combined REs per carrier per 1000 cycles | 125 | sign-off bench, run capacity |
| partition utilization | 62% | 62.70% as synthesized with scan twins (the outline's basis); 67.0% finished | `make check-partition` |
| channels between partitions | at most 40 um | 30.24 um | `make check-floorplan-top` |
| strip aspect | at least 4:1 | 4.04:1 (5172.96 x 1279.32 um) | `make check-floorplan-top` |
| outline | at most 7 mm2 | 6.618 mm2 | `make check-floorplan-top` |
| static IR drop | 3% (partition 2%, top 1%) | partition 0.184%, top 0.365%, 0.449% together; no strap over the LEF's current limit | sign-off ir; `make ir-part ir-top` |
| size | partition about 26,000 cells (ceiling 52,000), top about 20,000 | partition 22,017 cells as synthesized, 28,408 finished; top 14,988 as synthesized | sign-off size, record |
| SRAMs | 26 | 26 placed (8 two-port 256x32, 16 of 256x48, 2 of 256x16) | layout |
| testbench | every run passes | 12 of 12 runs, with their 25 cases, on the RTL, both netlists and random starts; the unit benches pass (86, 12,229 and 59,714 checks) | sign-off bench, gatesim; `make unit` |
| coverage | 90% of lines and branches | partition 100% lines, 99.02% branches; top 100% lines, 99.16% branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 19 of 20; top 24 of 30 and 18 of 20 | sign-off mutants |
| DRC, LVS, antenna | clean | clean at both levels; DRC with the kit's main and extra rules at both levels (the strip's extra rules in target signoff-extra-top, each partition a black box passed by its own run); the strict antenna check finds no marker | sign-off drc, lvs, antenna; `make antenna-strict` |
| hand-off views | timing models within 0.02 ns of flat timing; pin orders of release 1.0 | built, 67 files with every check passed; the largest difference of a Liberty port group from flat timing is +0.0099 ns (mrc_part slow, refi_data[16] setup); the strip's PINS section equals release 2.3's, whose 672 north and 76 south pins run release20 found in release 1.0's order | `make handoff` |

Power by group, in mW, at sign-off's typical corner on the workload run, for releases 1.3, 2.0, 2.2, 2.3 and 2.4
(runs power13-part, power13-top, so20, release22, release23, rec24e-part and rec24e-top). The strip's groups of releases 2.2 to 2.4 add
the top's own groups to four times the partition's, and its total is sign-off's; release 2.1 was not split by group:

| group | partition 1.3 | partition 2.0 | partition 2.2 | partition 2.3 | partition 2.4 | strip 1.3 | strip 2.0 | strip 2.2 | strip 2.3 | strip 2.4 |
|---|---|---|---|---|---|---|---|---|---|---|
| clock network | 6.521 | 4.113 | 4.163 | 3.912 | 4.092 | 33.201 | 20.961 | 20.948 | 19.992 | 20.909 |
| registers | 18.093 | 9.271 | 9.257 | 9.237 | 9.348 | 84.658 | 45.989 | 46.122 | 46.023 | 46.789 |
| combinational | 8.420 | 6.193 | 6.349 | 6.601 | 6.415 | 40.248 | 31.873 | 32.666 | 33.724 | 32.238 |
| macros | 3.682 | 3.675 | 3.675 | 3.675 | 3.674 | 14.735 | 14.707 | 14.707 | 14.708 | 14.703 |
| leakage | 0.007 | 0.007 | 0.007 | 0.007 | 0.007 | 0.033 | 0.033 | 0.032 | 0.032 | 0.033 |
| total | 36.717 | 23.253 | 23.445 | 23.425 | 23.536 | 172.847 | 113.533 | 114.443 | 114.449 | 114.671 |

The split by unit and each gated group's saving against its estimate are in the runs record "Release 2.0 power
recovery".

## Status

Release 2.4 is commit ebd338e. Its partition is signed off; its strip passes every sign-off check except the top's
mutation score, which stays open on its pending row. In a clean checkout of ebd338e beside the locked limits (run
release24b) sign-off gave:

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The kit's extra DRC rules on the strip (target signoff-extra-top, in the same run) gave `drc PASS, 3 of 3 items` in 26
minutes, and the partition's sign-off run passed them too. `make signoff` took 60 minutes; every own check passed
there and each failing input failed as named. `make handoff` then built the hand-off views with every check passed
(67 files; the largest difference of a Liberty port group from flat timing is +0.0099 ns, refi_data[16] in
mrc_part's slow view). The layouts are those of the working copy (same DEFs), and the strip's PINS section equals
release 2.3's. CI from a fresh clone of ebd338e with an empty HOME passed 43 of 43 steps in 545 s (run ci24). The
runs record "Release 2.4 join and tag repairs" gives every 2.4 figure with its run.

The first layout of release 2.4's RTL, at 84a4338 (run release24), missed setup on the strip by 0.296 ns on 13
endpoints and had three flat-timing misses into u_part0, so it built no hand-off views and CI failed the flow's
setup check (run ci22). Global placement had left the partition's lane clock gate about 630 um from its clock pin,
the tree builder fed it through repeaters, and the partition's tree was 0.41 ns deeper than release 2.3's; the
strip's tree, balanced against it, put the top's registers 0.56 to 0.71 ns after the partitions'. The flow now
places that gate 120 um in from the clock pin before the tree is built (8253ecd), and the partition's insertion
delay is release 2.3's again (1.29 ns at the slow corner in its view).

Closed in release 2.4:

- A remote counted for an armed join whose element at that join's start of symbol 0 was misplaced, and whose
  partition did not track it (an armed joiner beside joined remotes or alone in its partition, or a remote dropped
  while the join was armed), stopped the sector until it was disabled. Once a remote of any partition has delivered
  the RE 129 REs after the start of symbol 0, every remote has delivered that start of symbol 0, and the partitions
  now mark the remotes that keep no element as having passed it (cases passed and alone, which stall on release
  2.3's RTL).
- After a write that empties the sector while it reads, the RE read with align_go in cycle 2 or 3 left with the tag
  of the RE before it. It now takes its own tag and commit from the top's read line, and is sent with value 0 only
  where its RB was opened before the write (case empty, which fails on release 2.3's RTL).
- *Konin-MRC interface* gives the next align_go after a disable of the only joined remote of a partition, in cycle
  47 or 48 where it said 52 (run probe42).
- The first form of the repair was reviewed by a reviewer who had no part in it; its three findings (R1 to R3 of
  *Konin-MRC design review*) are resolved in the repair as released.
- The strip's setup at the slow corner and flat timing, which the first layout of the repaired RTL missed (above),
  close with the lane's gate at the partition's clock pin, and `make handoff` builds the hand-off views again.

Open:

- the top's mutation score: 24 of 30 against 26, and 18 of 20 in control. Sign-off does not try the survivors for
  equivalence, since the output FIFO's entry array is a cell its prover cannot model; signoff/pending argues each of
  the six left to change no port;
- the partition's survivors (26 of 30 caught, 19 of 20 in control, which passes) have no new test: three are argued
  equivalent by reading, one needs a misplaced start of symbol at an odd slot distance, and the control survivor was
  not analysed (runs record "Release 2.3 join repairs", section Partition survivors; release 2.4 leaves the same five);
- with remotes joined, a CARRIER write that disables every carrier is never committed, so the lane's own gate stays
  open (P3, a change of function);
- bench weaknesses: the REs read after a drop or disable behind a backlog are left unchecked (7 a seed on average over
  200 seeds of the tags run, measured on release 2.2); the bench draws its traffic from the simulator's random
  generator, so two simulators draw different traffic from one case; the cases takeback, opener and lastdrop place
  their disable or drop by the bench's fixed release timing, which no port shows, so a change of two cycles in the
  pipeline would leave them passing without reaching their path, and case reenable expects REMOTE_MISALIGNED from an
  enable written twenty cycles after the disable, inside the hold; three remotes of one partition dropped within two
  REs of each other, reported with a wrong power for the next RB against release 2.1, was not reproduced (run three22,
  release 2.2); the case generator places a drop at its element's index less the remote's lead, so after an earlier
  hold a drop can fall in the RB before the one a case means to check; the unit bench tb_part expects pwr_wvalid high
  on every take-back, so only the case weightless checks one without; case empty reaches an RE read in cycle 2 or 3
  by the bench's timing after a position trigger, and its optional entries accept an RE that opens an RB whether it
  is sent or not, so only a scratch monitor (run probe41) saw such REs not sent; no case places a remote exactly 128
  elements behind at a join, or measures how long a join waits for a remote that has passed its start of symbol 0
  (run probe43 did, outside the bench);
- the older bench gaps: the worst hold of about 420 cycles after drops, an enable written again before the power is
  taken back and a disable in the first cycle after reset are derived and not run (case reenable writes the enable
  again before the power is taken back, for the whole sector only); in the carriers run, REs behind a disable's
  hold are left untimed;
- layout margins: the partition's global route ends with 1,170 tracks over the adjusted capacity of 606 gcell
  edges (release 2.3: 82), mostly on Metal2, whose adjustment leaves 35% of its tracks to global routing; every
  such edge has free tracks, 0.6% of the die is above what detailed routing can fill, and the detailed router ends
  clean at both levels (the top's global route: 6). The strip's synthesis takes the partition's view, so its cell
  area follows the view (324,712 um2 in release 2.4, 333,405 um2 in release 2.3);
- the partition's tree rests on the lane's gate hanging on the clock port's own net: of the nine places tried for the
  gate, two gave release 2.3's depth back, one gave a tree in between and six left the deep tree (runs record
  "Release 2.4 join and tag repairs", section Layout), so a change of placement can deepen the tree again; no check
  of the flow guards it, and only the strip's setup (+0.093 ns) and flat timing would show it;
- the partition's timing view is pessimistic at rem_valid: +0.288 ns through the view against +0.529 ns flat at
  u_part0/rem_valid[2] (not investigated);
- LANES = 2 is not laid out, so the path of its repair from pcfg_carrier_en to align_head is not timed;
- the clock, scan-chain and flat-timing figures of *Konin-MRC integration notes* are release 2.0's where they name no
  run of release 2.2, 2.3 or 2.4;
- release 1.0 was not rebuilt for the pin-order comparison, which rests on release20's.

## Building and testing

The test command, also run by CI, is

    make ci

It runs the sign-off quick groups (lock, design, bench, coverage and mutants) of both levels, the layout flow at
full size at every level through the ECO stage and the final database, the flow's own checks, the directed unit
benches (`make unit`), the equivalence check of each level's last netlist against the RTL, the early sign-off checks
and the floorplan check, and ends with a line `N passed, N failed`.

`sh tb/run.sh` runs the testbench's twelve runs in Verilator, as sign-off does; a run written `NAME:CASE,...` goes on
with further cases, each after a reset. `RUNS="tags skew" sh scripts/bench_seeds.sh` runs bench runs over the
bench's seeds 1 to 200 (or those given) and sorts the failures by signature.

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
| [eco/README.rst](eco/README.rst) | the retired ECO stages of releases 1.1 to 1.3 and the commits at which they run |
