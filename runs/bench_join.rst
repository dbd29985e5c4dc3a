Join after a rejected remote
============================

The reset run now ends with a remote that the alignment check rejects before the join of a partition with no
joined remote (Konin-MRC interface, section Joining the sector). After the run's last join, partition 1 is emptied
by a REMOTE_EN write in symbol 4 of subframe 3, and remotes 5 and 6 are enabled again in symbol 5, so the read of
symbol 7 arms their join at subframe 4. Remote 6 leads remote 5 by 12 elements, and they lead the sector by 100 and
88. Remote 6 sends sos on element 40 of symbol 0 of subframe 4, so remote 5 is rejected as it delivers that RE, well
before the sector reaches the join. The bench keeps its 12 runs, and the reset run its earlier stimulus. Its REs
from symbol 4 of subframe 3 on are now combined without partition 1 until remotes 5 and 6 join, and without remotes
4 and 7 after that, and its stream grows from 56 to 91 symbols.

The model takes a new event for the rejection, which sets REMOTE_MISALIGNED of remote 5 and joins it at subframe 4
with the elements of subframe 5. The leading remote still defines the misplaced RE, so remote 5 is dropped when it
delivers it once more, and it is armed again a subframe ahead and joins at subframe 5 with the elements of subframe
6. The interface now says so in one sentence. The sector stops where remote 5 runs out of elements. The bench has a
new event that names an RE, remotes and an element count, and fails when the first RE at or after that one is
output before those remotes have delivered that many elements. The run reads STATUS and JOINED during the wait and
after each join, and combines remote 5 with valid weights of subframe 6 from symbol 4 of subframe 5 on.

Apart from the miss below, all of this passes, and the bench prints::

    RE 8064 output after remotes 0020 delivered 10081 elements
    RE 10080 output after remotes 0020 delivered 12097 elements

Miss: weights of an emptied partition
-------------------------------------

The reset run fails on the 24 REs of RB 0 of symbol 0 of subframe 4, the first RB that partition 1 reads after it
was emptied, and on nothing else::

    BENCH FAIL cycle 47050: element 6398 (RE 8064, tag 40): expected Q 1649 I 3301, seen Q 1645 I 3237

Partition 1 combines remotes 5 and 6 there, although the enable has cleared their valid bits and the power of that
RB leaves them out. A probe outside the repository printed the partition sums, and partition 1's psum of RE 8064
(-267456, -16084) equals remote 5's element of RE 10080 and remote 6's element of RE 8064 weighted with their RB 2
weights of carrier 0 from the estimate of subframe 3, symbol 3, and so do the next three REs. RB 2 is the RB that the lane had prefetched when the
disable emptied the partition. A case without the misplaced start of symbol fails on the same 24 REs, so the miss
belongs to a partition that empties and rejoins, and not to the rejection. The interface says that a remote whose
valid bit is clear has its weight and power taken as 0 (section Channel estimation), so the RTL differs from it
here.

Fix
~~~

The weight store now clears a remote's prefetched weights at the edge that enables it, as that edge clears its
valid bits (rtl/mrc_wstore.v). In a partition that stays joined the next prefetch gates them to zero anyway, so
the change acts only where a partition had no joined remote when the remote was enabled. With it, the bench
passes 15 of 15 items at both levels (runs fix_b_top and fix_b_part, design and bench only). The runs below are
of the bench before the fix. A partition whose joined remotes are all dropped by the alignment check keeps the
weights prefetched before the drops in the same way. No run covers that case, and the fix does not reach it.

Runs
----

Runs b_top, b_part, bm_top, bm_part and g_top are of commit 0ae1c90. Because the reset run fails there, coverage
and mutants stop on their first run with no mutant on. Runs mb_top, mb_part and mg_top are of a copy of 0ae1c90, not
committed, in which only the 24 REs of the miss are left unchecked, so that coverage, mutants and gatesim can be
compared with the release run of commit 8b06cf2.

======== ======================================== ================================================================
run      groups                                   result
======== ======================================== ================================================================
b_top    design, bench                            bench 14 of 15, reset fails as above; 4.15 s of simulation
b_part   design, bench                            bench 14 of 15, reset fails as above; 4.14 s of simulation
bm_top   design, bench, coverage, mutants         coverage and mutants ERROR: run test=reset does not pass
bm_part  design, bench, coverage, mutants         coverage and mutants ERROR: run test=reset does not pass
g_top    gatesim                                  22 of 24; reset fails on both netlists from every start, as above
mb_top   design, bench, coverage, mutants         bench 15 of 15, 4.60 s; coverage 3 of 3; mutants OPEN, 24 of 30
mb_part  design, bench, coverage, mutants         bench 15 of 15, 4.41 s; coverage 3 of 3; mutants 26 of 30
mg_top   gatesim                                  24 of 24
======== ======================================== ================================================================

================================ ================= =================
figure                           release, 8b06cf2  mb_top / mb_part
================================ ================= =================
top, simulation of all runs      3.44 s            4.60 s
top, lines                       99.633 %          99.633 %
top, branches                    98.669 %          98.669 %
top, mutants over all modules    24 of 30          24 of 30
top, mutants in control logic    18 of 20          18 of 20
partition, simulation            4.08 s            4.41 s
partition, lines                 99.416 %          99.416 %
partition, branches              98.281 %          98.281 %
partition, mutants, all modules  26 of 30          26 of 30
partition, mutants, control      20 of 20          20 of 20
================================ ================= =================

Each of the 51 mutants of the top and the 50 of the partition has the same change and the same verdict as in the
release run, so no catch is lost. Only the run that catches first differs for some, since the runs are tried in
another order.

Bad inputs
----------

Three wrong cases were generated outside the repository and run on the committed bench: a model told that remote 5
joins without a rejection, a model that combines remote 5 with subframe 5 after its rejoin, and an order check that
wants 100 more elements of remote 5 before RE 8064. Each fails on the 24 REs above and on lines of its own:

=============== =========================================================================================
case            first line of its own
=============== =========================================================================================
not rejected    ``BENCH FAIL cycle 42245: response 14: expected 3b00000000, seen 3b00000020``, the STATUS
                read during the wait
same subframe   ``BENCH FAIL cycle 58946: element 8990 (RE 10656, tag 50): expected Q -184 I 5393, seen Q
                -194 I 5438``, and 431 REs after it
later element   ``BENCH FAIL cycle 47050: RE 8064 output with remote 5 at element 10083, before its element
                10180``
=============== =========================================================================================

Survivors of the top
--------------------

The six survivors were traced again through the RTL to the ports, and none has an input that the interface allows
under which a port of the top differs in any cycle. No test was added.

======= ==========================================================================================================
mutant  reason
======= ==========================================================================================================
1       Partition 0's bit for carrier 3 acts only on an RE whose tag carries carrier 3, which needs an enabled
        carrier 3 (masked in the one-lane partition's landing register) or a start of symbol that does not belong
        to the lowest enabled carrier (section Element format).
3       The combiner reads partition 2's psum_commit only in a cycle in which that partition's psum_valid is high,
        and the edge that raises psum_valid loads psum_commit.
8       pcfg_misaligned takes the align block's dropped register, which rst_n clears at once, at every edge, and
        with test_mode low the synchronizer holds the partition and STATUS in reset through the first edge after
        rst_n rises.
11      The working RB_COUNT is read only for REs that the lane takes, and each of those follows a commit that loads
        it from the top, since no carrier is enabled after reset and a CARRIER write with no remote joined is
        committed at once.
12      A write with A_REN high puts the written word on the read data, but the store uses the data captured after
        a command only when that command was a read, which loads the read data again.
21      slot takes next_slot only while tracked is set, and every edge that sets tracked also loads next_slot.
======= ==========================================================================================================

By the RTL, mutant 8 would show with test_mode high, where rst_n reaches the partitions without the synchronizer: a
reset pulse with no clock edge in it, just after a drop in partition 1, would set that remote's STATUS bit at the
release. This was not simulated. The interface gives no function for test mode, so no test was written for it.

Not checked
-----------

* At its first join remote 5 has no valid weight and is no reference remote, so its elements of subframe 5 show in
  no output value. The wait shows in the order check and the register reads, and the later subframe in values
  only after its rejoin at subframe 5.
* Latency is not measured from symbol 3 of subframe 3 on, since remote 5's elements no longer carry the index of
  the RE that they join.
* A misplaced start of symbol a few REs after the start of symbol 0, where the rejected remote could meet it once
  more before the join, was not run. Nor was the case in which a joined remote delivered a joiner's misplaced RE
  before the join.
* gatesim of the partition was not run.
