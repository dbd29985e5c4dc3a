Release 1.3 disable ECO
=======================

Release 1.2 listed a weakness that followed from the RTL: a remote disabled by REMOTE_EN left the combined sum at
once, but its weight power was not taken back. The RB whose weights were read before the disable kept that power and
left with the wrong gain, which is RB 0 of the next symbol when the disable is written in the last RB of a symbol.
Release 1.3 takes a disabled remote out exactly as a drop does. This record covers the bench, the RTL change and the
hold at the skew limit. The layout stages of the change have not been run yet (see Not run).

Bench
-----

The bench patch of release 1.3 (eco/bench3.patch, on top of release 1.2's patches) narrows the unchecked range of
every disable to the RB in which the disable takes effect, from 8 REs ahead of the write's guard window to the end
of the RB that holds the window's end, and leaves the REs after it untimed for 640 REs for the hold. The tags run now
carries all of subframe 4 and these disables there, each in a partition that keeps other joined remotes unless
stated:

* remote 9 in the last RB of symbol 6, so RB 0 of symbol 7 is checked;
* remote 6 in RB 2 of symbol 8, after the weights of RB 3 were read and their power sent;
* remote 0, the reference remote of carrier 0, in RB 1 of symbol 9, ahead of reference symbol 10;
* remotes 12 to 15 by one write, which empties partition 3;
* a JOINED and a STATUS read after them, where no disabled remote may show REMOTE_MISALIGNED.

The skew run keeps remote 0 128 elements ahead of remote 15. Its disable of remote 4 now holds the combiner, and
remotes 9, 10 and 11 are disabled by three writes 30 cycles apart, so that each pass of partition 2 follows the
last. Across both holds the run checks that rem_ready of remote 0 does fall, and everywhere else that it stays high
where only the two-cycle rule and the pacing apply. In the carriers run the remotes send in bursts at the
combiner's own rate, so the REs behind the hold of its disable stay queued to the end of the run, and they are left
untimed there (their values are still checked).

On release 1.2's RTL with this bench (run bench3-bad), the tags run fails at the first RE of symbol 7, the RB after
the disable in the last RB of symbol 6::

    tags             0.5 s  BENCH FAIL cycle 42668: element 8496 (RE 9072, tag 5c): expected Q 3518 I -3014, seen Q 3325 I -2849

The seen values are 0.945 of the expected ones, the gain of a power that still holds remote 9. The skew run fails
there too, since release 1.2 does not hold the combiner on a disable (``rem_ready never fell for remotes 0001``).
On release 1.3's RTL (run bench3) all 12 runs pass::

    tags             0.9 s  BENCH PASS  FIGURE max_latency_cycles 13
    skew             0.5 s  BENCH PASS  FIGURE max_latency_cycles 13

Both runs applied release 1.1's and 1.2's patches and then release 1.3's to a copy of the sources, generated the
cases there and ran tb/run.sh, as the make targets of release 1.2 do.

Cause and change
----------------

The partition already takes a dropped remote's power back while the top holds the reads (release 1.2). The change
(eco/mrc_disable_fix.patch) reuses that sequence:

* Partition, weight store: a remote whose enable falls while it is joined joins the pending set of the correction,
  and its bit of pcfg_misaligned is held from that cycle until the correction is done. A remote enabled again before
  then keeps its prefetched weights until the correction has read them.
* Top, STATUS: REMOTE_MISALIGNED of remote r is set by pcfg_misaligned only while REMOTE_EN enables remote r, so the
  hold of a disable sets no status bit.

Without the second part, every disable of a joined remote would have set REMOTE_MISALIGNED, so the strip changes too.
The partition gains a few gates and no register. *Konin-MRC interface*, section Joining the sector, now gives the RE
at which a disable takes effect, the outcome of each case that can meet a disable, and the hold's length.

Hold at the skew limit
----------------------

A probe of the bench (run p3_hold, the bench of release 1.3 with counters of the cycles in which the top's hold is
high and in which remote 0 has an element but rem_ready is low) gave these figures:

============================================ ============ =========================
event                                        hold         remote 0 rem_ready low
============================================ ============ =========================
one disable (skew run, remote 4)             46 cycles    38 cycles
three disables 30 cycles apart (remotes 9    96 cycles    90 cycles
to 11, one partition)
holds of the tags run, 18 in all             46 to 97     not measured
============================================ ============ =========================

The first pass of a partition takes 46 to 48 cycles from the event, and each further pass in the same partition
about 25 more. One partition can so hold the combiner for about 121 cycles, when its four remotes leave one after
another. Partitions correct in parallel, so a hold grows beyond that only when events in other partitions fall
just before it would end, by about 25 cycles each, to about 420 cycles for all 16 remotes at the worst spacing.
This bound follows from the sequence's steps and was not run.

At the LTE rate of two carriers each remote delivers 0.22 elements per cycle, so a remote that leads by 128
elements reaches 130 unread elements about 8 cycles into a hold, and its rem_ready stays low for the rest of it.
The FFT block keeps its element under the valid/ready rules, so nothing is lost. Every RE of both holds was checked
against the model, and the remotes disabled in the skew run joined again at subframe 2 as the model predicts, so no
join was missed. The interface now says that rem_ready can fall during a hold.

Sign-off's source groups
------------------------

Sign-off's design, bench, coverage and mutants groups ran on the patched sources of release 1.3 at both levels (run
quick3), with the configurations of release 1.2 pointed at a patched copy of the sources, since the configurations
of release 1.3 are not written yet:

=========== ===================== ======================= ================================================
level       bench and coverage    mutants, all / control  survivors
=========== ===================== ======================= ================================================
partition   pass                  26 of 30 / pass         four, as releases 1.1 and 1.2 list them
strip       pass                  24 of 30 / 18 of 20     the six of releases 1.0 to 1.2, and no new one
=========== ===================== ======================= ================================================

The draw does not reach the changed lines, so the change brings no new survivor, and the strip's mutants row stays
open on the same six (signoff/pending, row mrc_top_eco2:mutants:all, gives why no specified input shows them).

Not run
-------

* The layout ECO: ``make eco3`` (the partition and the strip on release 1.2's final databases), the size goals from
  its edit stage, the sign-off configurations of release 1.3 and their checks on layouts, the equivalence checks,
  gate-level simulation, the hand-off views, the clean-checkout sign-off and CI of release 1.3.
* An enable written again before the power is taken back, and a disable in the first cycle after reset. Their
  outcomes in the interface follow from the RTL alone.
* The worst-case hold of about 420 cycles across all four partitions.
