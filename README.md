# Konin-MRC

Konin-MRC is the uplink maximal-ratio sector combiner of a distributed-antenna head-end chip, in IHP SG13G2 at
153.6 MHz. It takes the post-FFT resource elements of the 16 remotes of one sector, estimates each remote's channel on
reference symbols against a configured reference remote, and combines the 16 branches into one normalized stream for
the uplink framer. The block is a strip between the FFT block (north) and the framer (south): four instances of one
hardened partition (mrc_part, four remotes each) stand in a row, and the top level (mrc_top) in the band below them
broadcasts the reference element, sums the partial sums, normalizes and decodes configuration.

![The strip: four partitions with their SRAM columns above the band, the band's centre magnified below](doc/pictures/mrc_top.png)

The picture is made by `make picture` from the top's GDS and DEF of release 1.0, without the supply straps;
release 1.3 differs from it by the cells of its three ECOs, 373 added and 48 removed in each partition and 34 gates
added in the band, besides diodes. `make picture-part` draws the partition (doc/pictures/mrc_part.png).

## Releases

| release | commit | what changed |
|---|---|---|
| 1.0 | c468e58 (RTL, flow and layouts), documents up to 509fcb7 | both levels at full size, signed off at the partition, the top open on its mutation score |
| 1.1 | f9e8872 (ECO, flow and configurations), documents up to ce1958f | a functional ECO on the finished partition of 1.0: a dropped remote's prefetched weights are cleared (four gates; the strip's database unchanged); hand-off Liberty with the 5% derates in the output arcs, checked at both corners; pin orders compared with 1.0's; one table of the runs |
| 1.2 | f482876 (ECOs, flow and configurations), two make dependency fixes (32a1539, da5f7b9) that change no result of a clean build, documents after it | a functional ECO on both finished levels of 1.1: a drop takes the dropped remote's weight power back from the RB whose power was already sent, while the combiner's reads are held (334 cells added and 44 removed in each partition, 18 added in the band); the bench checks from the RB after a drop's RB on |
| 1.3 | e4362cf (patches 8df9073, ECO stages, configurations and recorded figures), documents after it | a functional ECO on both finished levels of 1.2: a disable of a joined remote takes its weight power back from the next RB under the read hold, as a drop does, and STATUS REMOTE_MISALIGNED ignores that hold (34 cells added and 4 removed in each partition, 16 gates added in the band); the bench checks each disable from the RB after its own, at the skew limit too |

Release 1.0's RTL, bench and flow scripts are unchanged in rtl/, tb/ and flow/, so `make signoff-1.0` still
rebuilds and signs off 1.0 with the same DEFs. Release 1.1's RTL and bench changes are the patches in eco/, which
make applies to a copy under build/eco1/, and its partition is made by the scripted stage `make eco1` on 1.0's final
partition database (runs record "Release 1.1 weight-store ECO"); `make signoff-1.1` runs its configurations.
Release 1.2's patches go on top of 1.1's, in a copy under build/eco2/, and `make eco2` makes both of its levels by
scripted stages on 1.1's final databases (runs record "Release 1.2 power ECO"). Release 1.3's patches go on top of
1.2's, in a copy under build/eco3/, and `make eco3` makes both of its levels by scripted stages on 1.2's final
databases (runs record "Release 1.3 disable ECO"); `make signoff-1.2` runs release 1.2's configurations.

## Targets and results

Every figure is of release 1.3, the layouts of release 1.2 with the ECOs of e4362cf, unless its run names another.
"Sign-off" is the installed `signoff` command, run in full on each level's configuration of release 1.3
(signoff/mrc_part_eco3.toml and signoff/mrc_top_eco3.toml, runs so_part3 and so_top3 of the runs record
"Release 1.3 disable ECO", and again in run release8).

| target | specification | result | run |
|---|---|---|---|
| clock, functional | 6.5104 ns (153.6 MHz), setup at slow, hold at slow and fast, 5% OCV | partition: setup +0.055 ns, hold +0.105 ns; top: setup +0.108 ns, hold +0.097 ns | sign-off of each level |
| clock, scan shift | 20 ns | partition: setup +1.588 ns, hold +0.045 ns; top: setup 0.000 ns (the lockup latches borrow), hold +0.097 ns | sign-off of each level |
| flat timing across both levels | no violation in either mode | no violation; worst +0.054 ns setup (inside the partitions, func, slow), +0.090 ns hold (u_part0/rem_data[123], fast) | `make checks-own-eco3`, extraction per corner |
| partition ports | flat slack non-negative at every port | non-negative at every port of all four instances (13,472 figures), worst +0.118 ns setup (u_part3/align_active) and +0.090 ns hold; 0.000 ns at the clock pins in shift, where the lockup latches borrow | `make checks-own-eco3` |
| latency | at most 17 cycles | 13 (14 where the latest remote is alone in its partition, or after a reset); REs behind the hold after a drop or a disable queue, as *Konin-MRC interface*, section Latency, allows | sign-off bench; routed-netlist simulation: 13 over 3,456 REs |
| reference arrival | same cycle at every partition | same cycles at all four partitions, 576 loads each | routed-netlist simulation |
| throughput | at least 109.375 combined REs per carrier per 1000 cycles | 125 | sign-off bench, run capacity |
| partition utilization | 62% | 62.44% as synthesized with scan twins (the outline's basis); 64.44% placed (release 1.0), 66.56% finished | `make check-partition` on the ECO's layouts |
| channels between partitions | at most 40 um | 30.24 um | `scripts/check_floorplan.tcl` |
| strip aspect | at least 4:1 | 4.04:1 (5172.96 x 1279.32 um) | `scripts/check_floorplan.tcl` |
| outline | at most 7 mm2 | 6.618 mm2 | `scripts/check_floorplan.tcl` |
| static IR drop | 3% (partition 2%, top 1%) | partition 0.046%, top 0.320%, 0.359% together; straps at most 10.4% of the LEF's current limits | sign-off ir; `make ir-part ir-top` on the ECO's runs |
| size | partition about 26,000 cells (ceiling 52,000), top about 20,000 | partition 21,744 cells as synthesized from the patched RTL (21,249 logic), 27,505 placed; top 15,293 (14,653 logic) | sign-off size |
| SRAMs | 26 | 26 placed (8 two-port 256x32, 16 of 256x48, 2 of 256x16) | layout |
| testbench | every run passes | 12 of 12 runs, also from random starts, with each drop and each disable checked from the RB after its RB on; the tags run covers a drop and a disable after the next RB's weights were read, a disable in the last RB of a symbol, of a reference remote and of a whole partition, and the skew run holds at a skew of 128 | sign-off bench, gatesim |
| coverage | 90% of lines and branches | partition 99.47% lines, 98.43% branches; top 99.65% lines, 98.75% branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30 and 20 of 20; top 24 of 30 and 18 of 20 | sign-off mutants |
| DRC, LVS, antenna | clean | clean at both levels (partition with the kit's extra rules, top with its main rules, and with the extra rules in a run of their own); the strict antenna check finds no marker | sign-off drc, lvs, antenna; run top-extra-6b; `make antenna-strict-eco3` |
| power on the workload | | partition 36.7 mW, strip 172.8 mW | sign-off power |
| size of the ECO of release 1.3 | | partition: 34 cells added (29 of the netlist change, 5 repair buffers), 4 removed, 7 resized, 1 moved by one site, 91 nets routed again; strip: 16 gates added, none resized or moved, 60 nets routed again | sign-off frozen |

## Status

Verdicts of the full sign-off of release 1.3, from `make signoff` in a clean checkout of commit e4362cf with the
locked limits beside it (run release8, 31.7 minutes). It rebuilt releases 1.0, 1.1 and 1.2 with DEFs of the same
SHA-256 as before, made the ECO of release 1.3 with the same DEFs as the working copy and an earlier clean checkout
of the same commit (run release7), and ended with make's exit status 0 and:

    SIGNOFF PASS mrc_part_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN mrc_top_eco3 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

- mrc_part: **SIGNOFF PASS**, 31 checks passed, among them lock, frozen (ports, pins, pin order, outline, clock tree
  and placement of release 1.2 kept, with the changes that the configuration lists and gives a reason for), goals on
  the size of the change, equivalence and the RTL check against the patched RTL, slack, DRC with the kit's extra
  rules, LVS, IR drop and the recorded figures. The partition is signed off.
- mrc_top: **SIGNOFF OPEN**, 31 checks passed, among them frozen, goals, slack, levels, DRC and LVS with the changed
  partition's GDS, gate-level simulation, equivalence and the RTL check against the patched RTL; the mutants check
  stays open (24 of 30 caught against 26, the same six survivors as releases 1.0 to 1.2). The top, and so the
  design, is not signed off.

In the same run the own checks passed on the ECO's layouts: scan shift through all eight chains at both levels, the
four-state check on the patched RTL, flat timing with every partition port non-negative, the routed-netlist workload
(latency 13 over 3,456 REs, the reference loaded in the same cycles at all four partitions), IR drop and strap
currents at both levels, the partition's utilization, the strict antenna check (no marker at either level), release
1.3's start equal to release 1.2's final DEFs, release 1.1's strip DEF equal to release 1.0's, and each level's ECO
netlist proved equal to the patched RTL while release 1.2's netlists are found different; each own check's bad input
failed as named. `make handoff` there wrote a manifest of 67 files naming commit e4362cf with a clean tree, and all
seven of its checks pass, the pin orders equal to release 1.0's and every port group's Liberty figure within 0.02 ns
of flat timing (at most 0.0123 ns) among them. `signoff run signoff/mrc_part_eco3.toml --release` there gave SIGNOFF
PASS, 31 passed, in 5.3 minutes; the top was not run with --release, since it does not pass. CI from a fresh clone
with an empty HOME passed 48 of 48 steps at commit 94642ab in 13.3 minutes (run ci10); e4362cf adds only the
recorded figures, which CI does not read. At commit bb22f2e, with the documents, CI passed 48 of 48 in 12.7 minutes
(run ci11).

Release 1.3 changes both levels, so no level keeps its database; the strip of release 1.1, which `make signoff`
rebuilds on the way, is still checked equal to release 1.0's. The frozen checks of release 1.3 start from release
1.2's final DEFs and keep ports, pins, pin order, outline, clock tree and placement, except the changes that the
partition's configuration names (four replaced gates of release 1.2, and one inverter that the timing round upsized,
moved by one site); the strip's names none.

Closed:

- release 1.3: a remote disabled by REMOTE_EN while joined left its weight power in the RB whose weights were read
  before the disable, RB 0 of the next symbol when the disable is written in the last RB of a symbol, so that RB
  left with the wrong gain. The bench now checks each disable from the RB after its own on, as *Konin-MRC
  interface*, section Joining the sector, now specifies, with disables in the last RB of a symbol, after the next
  RB's weights were read, of a reference remote and of a whole partition; the tags run fails on release 1.2 (RE
  9072) and passes on release 1.3, whose ECOs on both finished levels of release 1.2 take the power back under the
  read hold, as a drop does, and keep the hold out of STATUS (runs record "Release 1.3 disable ECO");
- release 1.3: the hold at the skew limit of 128 elements is run in the skew run (46 cycles for one disable, 96 for
  three close together; rem_ready of the leading remote low for 38 and 90 cycles), with no element lost and no join
  missed; *Konin-MRC interface*, section Joining the sector, states what the FFT block sees at rem_ready;
- release 1.2: in a partition that keeps a joined remote, a drop after the next RB's weights were read left the
  dropped remote's weight power in the power of that RB; release 1.2's ECOs take the power back while the combiner's
  reads are held (runs record "Release 1.2 power ECO");
- release 1.2: a partition without a reference remote, emptied by drops and then by REMOTE_EN and joined again, is
  run in the tags run;
- release 1.1: a partition whose joined remotes were all dropped kept its prefetched weights into the first RB
  after its next join; its ECO of four gates on release 1.0's partition fixed it (runs record "Release 1.1
  weight-store ECO");
- the hand-off Liberty of both levels with the derates in its output arcs, within 0.02 ns of flat timing for every
  port group at the slow and fast corners (runs record "Strip Liberty with the late derate"), and the pin orders
  equal to release 1.0's;
- both levels at full size from RTL to GDS with all 26 SRAMs, with an ECO stage after routing that is timed with
  sign-off's extraction, and the partition's abstract and one timing view per corner, each written in a session
  of its own;
- the port budgets by class, the extraction of both corners as sign-off extracts them, the top's scan segment at
  the tail of every chain, the utilization check on the outline's basis, the pictures, and the documents against
  the layout as built;
- the strip's rows, rails, straps and LEF within its outline (runs record "Rows inside the strip's outline");
- a partition emptied by REMOTE_EN and joined again combined its first RB with the weights prefetched before it
  emptied; release 1.0 clears them (runs record "Join after a rejected remote");
- the clock derates' cost measured by class of path, and a trunk of the top's own built and timed, which was not
  better than the tree builder's (runs record "Top clock trunk");
- the top's DRC with the kit's extra rules, in runs of their own on the strips of release 1.0 (top-extra-2), release
  1.1 (top-extra-3), release 1.2 (top-extra-5) and release 1.3 (top-extra-6b, 24 minutes, runs record "Full sign-off
  runs"), since the top's sign-off leaves them out as a release does above 10,000 cells;
- one table of all runs in the runs table, up to the release layouts and the ECOs' runs.

Open:

- the top's mutation score, 24 of 30 against 26 (signoff/pending gives each survivor and why no specified input
  shows it);
- the worst hold of about 420 cycles, with all 16 remotes leaving at the worst spacing, is derived and not run; an
  enable written again before the power is taken back, and a disable in the first cycle after reset, are not run,
  and their outcomes in the interface follow from the RTL alone;
- a misplaced start of symbol in a partition's leading remote before the sector's first join rejects a trailing
  remote and stops the sector for about a subframe, even within the 128-element skew, as *Konin-MRC interface*,
  section Joining the sector, describes; the reset run covers it;
- after a misplaced start of symbol in a partition's leading remote, RB 0 of the next symbol is combined with the
  weights of another RB too. The narrowed bench showed it on release 1.1's RTL (tags, RE 720); the interface's text,
  which said only the rest of that symbol, was corrected to say so, and the RTL is not changed for it;
- in the carriers run, where the remotes send in bursts at the combiner's own rate, the REs behind a disable's hold
  stay queued to the end of the run, so their latency is left untimed there (their values are checked).

The figures of this README come from the layouts of release 1.3 (commit e4362cf, on release 1.2's databases of
f482876) and the runs they name.

## Building and testing

The test command, also run by CI, is

    make ci

It runs the sign-off quick groups (lock, design, bench, coverage and mutants) of both levels of release 1.3, the
layout flow at full size at every level through the ECO stage and the final database, the ECOs of releases 1.1 and
1.2 at full size as the start of release 1.3, release 1.3's ECO at full size with the equivalence checks of both
levels' netlists against the patched RTL and the frozen checks of both levels, the flow's own checks, the equivalence
check of the last netlist against the RTL, the early sign-off checks, and the floorplan check, and ends with a line
`N passed, N failed`. Left out for time, since release 1.3 holds the older patches and benches: the quick groups of
releases 1.0 to 1.2 (`make signoff-1.0`, `signoff-1.1` and `signoff-1.2` run their configurations), and the
equivalence and frozen checks of releases 1.1 and 1.2 (`make eco1-equiv-part`, `eco2-equiv-part`,
`eco2-equiv-top`, and those configurations' frozen checks within their sign-off targets).

`make signoff` rebuilds release 1.0 from a clean checkout to GDS, applies the ECOs of releases 1.1, 1.2 and 1.3
(`make eco1 eco2 eco3`), and runs the whole sign-off of both levels of release 1.3, the strict antenna check and the
ECO's equivalence checks at both levels beside it, and the project's own checks on the ECO's layouts (`make
checks-own-eco3`), with the check that release 1.3 started from release 1.2's final DEFs (`make check-eco3-start`)
and that release 1.1's strip is release 1.0's byte for byte. A failed sign-off run does not stop the own checks, and
the target then fails at the end. `make signoff-1.0`, `make signoff-1.1` and `make signoff-1.2` run the
configurations of those releases on their own layouts. `make eco3-bench` runs the bench of release 1.3, and `make
eco3-bench-bad` runs it on release 1.2's RTL, where the tags run must fail. `make clock-arrivals-eco3` gives the
clock at the registers of both levels. `make handoff` builds the hand-off views of release 1.3 into build/handoff/
with a manifest (see *Konin-MRC integration notes*).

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
