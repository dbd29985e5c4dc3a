Release 2.3 join repairs
========================

Release 2.3 repairs two faults of release 2.2's RTL in the joins of *Konin-MRC interface*, section Joining the
sector, where legal input stopped the sector for good while the remote streams stayed within the 128 elements of
skew that the requirements allow. Each has a bench case that fails on release 2.2's RTL and passes on release
2.3's. Both levels are laid out again from the repaired RTL; outlines, pin positions and pin orders are release
2.2's. Release 2.3 is commit f71835c; every figure of it below is from run release23 unless it names another run.

Runs
----

================ ==========================================================================================
run              what was run
================ ==========================================================================================
bench22b         ``sh tb/run.sh`` on release 2.2's RTL (b430964) in a scratch worktree, with release 2.3's
                 bench and cases
bench23          the same on release 2.3's RTL
probe37          85 scratch cases outside the repository, variants of the cases reenable and symbol0 below
                 (21 and 64), each run on release 2.2's RTL and on release 2.3's
probe38          scratch cases outside the repository with a monitor bound into mrc_top, counting the cycles
                 of align_go and of pcfg_misaligned from the data word of REMOTE_EN writes
seeds23          ``RUNS="tags skew reenable symbol0 reset" sh scripts/bench_seeds.sh`` (seeds 1 to 200) on
                 release 2.3's RTL and bench
flow23a          the working copy's ``make final-part abstract-part final-top`` on the repaired RTL with
                 release 2.2's flow
so23-part/-top   ``make signoff`` in the working copy on flow23a's layouts
flow23b          the same build with the partition ECO's scan_en fix below
rec23-part/-top  ``signoff run --record`` of each level, whole, on flow23b's layouts, the partition first, then
                 the rest of make signoff's checks
release23        ``make signoff`` and ``make handoff`` in a clean checkout of f71835c beside the locked limits
ci20             CI from a fresh clone of f71835c with an empty HOME
ci21             the same at 1f6ae07, after the documents
================ ==========================================================================================

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - item
     - rule and fault
     - cause and mend
     - test, and its first failure on release 2.2 (bench22b)
   * - 1
     - Joining the sector: every joined remote contributes the same RE, and the sector waits for a late joiner
       instead of pairing different subframes. With every remote joined, remote 0 four elements before a start
       of symbol 0 and the others four after it, REMOTE_EN written 0 and then 0x0011 twenty cycles later, remote
       4 waited a subframe for its next start of symbol 0 while remote 0 held the join, and the sector stopped.
     - mrc_align_remote marked a remote as having passed a start of symbol 0 (register missed) only when it
       delivered one that it did not keep, and remote 4 had kept it while joined. Every start of symbol 0 that a
       remote delivers now marks it, kept or not; a remote that keeps an element still takes part in the join.
     - case reenable (run skew): ``stalled since cycle 6740: 716 of 2444 elements, 0 of 3 responses``
   * - 1, same cause
     - Joining the sector, a remote rejected before the join in a partition with no joined remote: the join waited
       a subframe for it, and it joined with the REs of its next subframe, as the interface stated then.
     - The rejected remote had kept the join's start of symbol 0 and lost it, and was not marked. It is now, so the
       join goes on without it and it joins at the next armed join; the interface says so.
     - case reset (run reset): RE 10656 ``expected Q -184 I 5393, seen Q -194 I 5438``
   * - 2
     - Joining the sector: a remote dropped while a join is armed takes part in it, and one whose misplaced element
       follows the join's start of symbol 0 joins at the next. Remote 5, 38 REs ahead, delivered the armed join's
       start of symbol 0 with symbol 1 (or with sos clear); the join waited for it and the sector stopped.
     - Its misplaced element neither was kept nor marked it, so the lacking term of mrc_align counted it once its
       held REs were read. mrc_align now flags an element that stands where the partition holds a start of symbol
       0 (at_symbol0, from the record or from pair x's element that defines the RE), and a misplaced such element
       marks its remote.
     - case symbol0 (run backpressure): ``stalled since cycle 6585: 720 of 3744 elements, 0 of 4 responses``

Both new cases hold the streams within 128 elements of each other with the bench's cap, as the FFT block does.
Without the cap the bench lets the waiting remote run on to its next start of symbol 0, and release 2.2's RTL then
paired remote 4's next subframe with remote 0's (case reenable: response 0 ``expected 3900000001, seen
3900000011``). The bench's latency check expected 14 edges for a remote alone in its partition at the start of
symbol 0 at which it joins, where *Konin-MRC interface*, section Latency, gives 13; case reenable first met that
case, and the bench now expects 13 there.

probe37 tried the issue's variants: remote 4 one to seven elements past the start of symbol 0 with remote 0 one,
four or nine elements before it (21 cases), and a trailing remote of each partition (5 behind 4, 3 behind 1, 8
behind 10, 15 behind 14) delivering the armed join's start of symbol 0 with sos clear or with symbol 1, 4 or 8,
holding 8, 16, 40 or 100 REs ahead (64 cases). All 85 stall on release 2.2's RTL and pass on release 2.3's. seeds23
passed at all 200 seeds in each of the five runs.

Document corrections
--------------------

*Konin-MRC interface*, section Joining the sector, now says which remotes have passed a start of symbol 0, that a
dropped remote whose misplaced element is the armed join's start of symbol 0 takes no part in that join, and what a
rejection before the join does. It defines RB b of a drop or disable as the RB of each carrier's last RE read before
the hold, with align_go in cycle 4 or earlier of a drop and cycle 3 or earlier of a disable, and says in the table
of disables that a write that empties the sector still reads the RE whose align_go falls in cycle 2 or 3 and sends
it with value 0.

probe38 measured the cycles of a disable from its data word (cycle 0) at the LTE rate: mrc_cfg's REMOTE_EN is new
in cycle 1, the partition's in cycle 2, and pcfg_misaligned high from cycle 3 in every trial, not from cycle 2 as
the interface said. An RE read with align_go in cycle 0, 1 or 3 gave the next align_go in cycle 49, 50 or 52 with
the bit high for 45, 46 or 48 cycles (one remote disabled, in partitions 0, 1 and 2, one and two carriers); with the
last read just before cycle 0 it was high for 39 cycles and the next align_go came in cycle 43, and with no read near
the write for 27. A write of 0 with the RE's align_go in cycle 2 or 3 held for 42 or 43 cycles and sent
``a800000000`` (carrier 0, symbol 10, ref, value 0), and nothing more.
The interface now gives cycles 3 to 29 at the shortest and 3 to 50 at the longest with LANES = 1, and the next
align_go in cycle 31 to 52, 52 when the RE is read in cycle 3. The unit bench tb_takeback's range of 27 to 48
cycles from the first high cycle stands.

Layout
------

Both levels were built again with release 2.2's flow (flow23a). The partition's sign-off failed its electrical
check in shift (so23-part): the ECO round moves the four scan_out gates behind scan_en's input buffer, and on this
layout the buffer then drove 10 loads, against the Liberty's limit of 8 (``fanout/shift: worst input4026/X 10``).
Where the buffer's loads and the gates together pass 8, the round now puts the gates behind a buffer of their own at
their centre, and the input buffer drives 7 (flow23b). The strip's run failed only its levels check, on that
partition, and its record check: its synthesis takes the partition's view, and the strip's cell area moved from
348,878 to 316,750 um2 in flow23a and 333,405 um2 in flow23b as the view changed, with the top's RTL unchanged.
rec23 recorded flow23b's figures.

No ECO patch of the release 2.2 layouts was made, and none is needed. The ECO stages of releases 1.1 to 1.3 are in
eco/release13/, outside the build and CI, and run at their own commits.

Sign-off
--------

release23, ``make signoff`` then ``make handoff`` in a clean checkout of f71835c beside the locked limits, 61 and 2
minutes, built the working copy's DEFs (partition 6f94b430ccac, top cc48fad87108); their PINS sections equal release
2.2's (SHA-256 of each section, 1e6e09de274c and d77023844b0a). Excerpts of its sign-off::

    SIGNOFF PASS mrc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    mrc_part mutants all: 86.667 % (at least 85), 26 of 30 caught; control: 95 %, 19 of 20 caught
    mrc_top mutants all: 80 % (at least 85), 24 of 30 caught; control: 90 %, 18 of 20 caught
    mrc_part setup/func/slow 0.21709 ns, hold/func/fast 0.10306 ns, hold/shift/fast 0.052208 ns
    mrc_top setup/func/slow 0.09432 ns (u_part2/psum_q[0] to u_combine.sum_q_q[27]), hold/func/fast 0.09371 ns
    mrc_top drc (extra rules, signoff-extra-top): PASS, 3 of 3 items passed, 1686 s
    largest difference mrc_part_slow: +0.0086 ns, refi_data[21] setup, limit 0.0200 ns
    manifest: 67 files, commit f71835c795bf, tree clean, every check passed

Power is 23.43 mW for the partition and 114.45 mW for the strip. The six survivors of the top's mutants are those
of release 2.2 (ref_decoded[11], psum_commit, pcfg_misaligned, commit_land, command_read at A_REN, next_slot), and
signoff/pending argues each. The partition's survivors include none in the repaired lines. ci20, CI from a fresh
clone of f71835c with an empty HOME, passed 43 of 43 steps in 523 s, and ci21 at 1f6ae07, after the documents, 43
of 43 in 737 s.

Partition survivors
-------------------

The partition passes its mutants check, 26 of 30 and 19 of 20 in control, and sign-off names its survivors. None lies
in the repaired lines. They were read, and none was given a new test in this release:

* 4, rtl/mrc_align_tags.v:92, third_following with 'count >= 3' inverted: it matters only where two records are
  live, the second at the head, and a stale third record lies at the slot after the head. Legal starts of symbol lie
  an even number of slots apart (symbols are multiples of 12 REs, and the 130 slots are an even count), and the
  head holds one, so only a misplaced start of symbol can leave a record at the slot after it. No case was written
  for it.
* 13, rtl/mrc_lane.v:380, estimate_valid never reset: it is loaded on every edge from delay_valid, which is reset,
  so any reset of two edges or more clears it; the bench's resets last 16 cycles.
* 16, rtl/mrc_align.v:447, bit 3 of the constant in 'go ? go_mask : 4'd0' inverted: every use of stage_mask[k][3]
  is gated by stage_valid of the same stage, which is low when go was low, so no port changes.
* 28, rtl/mrc_align_remote.v:144, 'credits_out == 8'd0' stuck at 0 in drop_alone: it drops the case of a misplaced
  element with one credit lead and no credit out. With no credit out the partition's align_adv is low too, since
  both follow the same credit at the same edge, so the top's count for the partition is 0 and no align_go comes in
  the drop cycle; remaining then comes out 0 and the extra reading term meets no align_go, as without the mutant.
  Argued equivalent by reading; no proof was run.
* 100 (control), rtl/mrc_lane.v:353, delay_valid[0] stuck at 1 in reference_checked: not analysed.
