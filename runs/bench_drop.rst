Partition emptied by drops
==========================

The tags run now goes on for another subframe and 8 symbols, so that partition 0, which the alignment check
empties near its end, joins the sector again (Konin-MRC interface specification, section Joining the sector). Its
earlier stimulus is kept. In symbol 8 of subframe 2 remote 1, the leader of partition 0, sends four misplaced
starts of symbol. The first drops remotes 0, 2 and 3, and the fourth finds the partition's four records in use and
drops remote 1. Partitions 1 to 3 stay joined. No join is armed then, so
partition 0 stays empty through subframe 3, its join is armed by symbol 7 of subframe 3, and it joins at symbol 0
of subframe 4. The run reads JOINED in symbol 8 of subframe 3 and in symbol 1 of subframe 4, and STATUS in symbol 5
of subframe 4. Its stream grows from 42 to 64 symbols.

The drops clear the valid bits of remotes 0 to 3, and a weight whose valid bit is clear is taken as 0, with its
power (section Channel estimation). Reference symbol 3 of subframe 4 sets them again. The model therefore combines
symbols 0 to 3 of subframe 4 without partition 0, and from symbol 4 on with its weights of that subframe. Every RE
from symbol 0 of subframe 4 to the end of the stream is checked in value and latency, 1152 REs in all. The only
unchecked range after the drops ends in symbol 9 of subframe 2.

The change is a patch to the case generator (eco/bench.patch, on model/gen_cases.py). The testbench is not changed.
After it is applied, the tags case must be generated again (``python3 model/gen_cases.py tags``). In that case
events.mem gains the three reads, and expected.mem, responses.mem, latency.mem and symbols.mem keep their old lines
as a prefix and grow. params.mem changes with them. anomalies.mem, gains.mem, noise.mem, recip.mem and samples.mem
are unchanged. All twelve cases were generated again in a copy with the patch, and only the six files named above
differ from the committed cases.

Miss on the release RTL
-----------------------

Run drop-a takes the release 1.0 RTL, and the tags run fails on the 24 REs of RB 0 of symbol 0 of subframe 4 (REs
8064 to 8087), the first RB that partition 0 reads after its rejoin, and on nothing else::

    BENCH FAIL cycle 37798: element 7488 (RE 8064, tag 40): expected Q 2791 I -2535, seen Q 3963 I -3598

The count of 24 comes from a second simulation of drop-a's tags run with the error limit raised (``+errors=100000``).
The weight store clears the prefetched weights (registers ``next``) only at the edge that enables a remote. A drop
leaves them, and an empty partition makes no prefetch, so the partition combines its first RB with the weights that
it held at the drops. A probe outside the repository took the model's weights at the drop and added partition 0's
products with its RB 1 weights of carrier 0 from reference symbol 3 of subframe 2 to the expected sum of RE 8064,
with the power left unchanged. This gives I -3598 and Q 3963, the values seen.

Fix
~~~

The weight-store patch (eco/mrc_wstore.patch, on rtl/mrc_wstore.v) clears ``next`` of a remote on ``clear``, which
is a drop or a new enable, in place of the new enable alone. It was applied unchanged. With it every run passes
(run drop-b).

Runs
----

Each run is tb/run.sh with all twelve runs, in the simulator, in a copy of the repository's rtl, tb, model and tests.
Times are wall-clock seconds as the script prints them, on one thread, against the 40 s per run that sign-off
allows.

========== =========================================== ===============================================
run        tree                                        result
========== =========================================== ===============================================
drop-base  release RTL, committed cases                12 of 12 pass
drop-a     release RTL, bench patch, tags generated    11 of 12, tags fails as above
drop-b     drop-a and the weight-store patch           12 of 12 pass
========== =========================================== ===============================================

============= ============ ============ ==============
run           drop-a       drop-b       drop-b, cycles
============= ============ ============ ==============
workload      pass, 0.3 s  pass, 0.4 s  19360
capacity      pass, 0.3 s  pass, 0.2 s  12000
carriers      pass, 0.2 s  pass, 0.3 s  17622
skew          pass, 0.5 s  pass, 0.5 s  29559
credit        pass, 0.3 s  pass, 0.3 s  16924
backpressure  pass, 0.2 s  pass, 0.4 s  21175
remotes       pass, 0.4 s  pass, 0.4 s  30626
tags          FAIL, 0.7 s  pass, 0.7 s  43647
wide          pass, 0.5 s  pass, 0.5 s  30425
disabled      pass, 0.3 s  pass, 0.3 s  18868
config        pass, 0.4 s  pass, 0.5 s  28349
reset         pass, 0.7 s  pass, 1.0 s  61125
============= ============ ============ ==============

Every drop-b line reads ``BENCH PASS``. The tags run's figures before and after:

================================ ========== ==========
tags run                         drop-base  drop-b
================================ ========== ==========
stream, symbols                  42         64
elements checked                 5472       8640
responses checked                7          10
latencies measured               4444       7612
cycles simulated                 28541      43647
watchdog, cycles                 60000      90000
time                             0.5 s      0.7 s
================================ ========== ==========

Not checked
-----------

* The fix also clears a dropped remote's prefetched weights in a partition that stays joined. By the RTL, the RB
  that follows the drop then combines that remote with weight 0, while its power can be summed before or after the
  clear. By the case generator, every such RB lies inside the range that is left unchecked around a drop, so no
  run checks the fix there. This was reasoned from the RTL and not simulated.
* Only the top was simulated. Sign-off's bench, coverage, mutants and gatesim were not run, at either level, nor was
  the full sign-off.
* The partition is emptied only by four misplaced starts of symbol in its leader. An emptied partition that holds
  the reference remote of a carrier is covered (remote 0, carrier 0, whose estimates are skipped through
  subframe 3), but one without it is not.
