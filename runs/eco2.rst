Release 1.2 power ECO
=====================

Release 1.1 listed a weakness that followed from the RTL and that no run checked: in a partition that keeps a joined
remote, the RB after a drop combines the dropped remote with weight 0, but if its weights were read before the drop,
the power that the partition sent for that RB still holds the dropped remote's weight power. The top then normalizes
the RB by a power that its combined sum does not contain, and every RE of the RB leaves with the wrong gain.

Showing it
----------

The weight store reads the weights of RB b+1, with the sum of their powers, when the combiner reads the first RE of
RB b, and sends the power on pwr_* at once; the top accumulates it for RB b+1. A drop during RB b clears the remote's
prefetched weights (release 1.1), so RB b+1 combines it with weight 0, while the power already sent keeps its weight
power. The bench could not see it: it left every RE from a drop to two RBs past its element unchecked.

*Konin-MRC interface*, section Joining the sector, now says exactly where a drop takes effect. A drop falls at the
RE that the combiner reads next after the remote delivers its misplaced element. In RB b, the RB over all carriers
that holds that RE, the REs after it that the remote no longer holds leave its element out and may keep its power;
the first RE of RB b+1 is the first RE whose sum and power both leave it out. The bench patch of release 1.2
(eco/bench2.patch) narrows the unchecked range of each drop to that RB, from 8 REs ahead of the drop's modelled RE to
the end of the RB that holds the RE 8 past it (the margin is the model's uncertainty about where the drop falls). The
drops of the leading remote's cases keep the rest of the symbol unchecked, as the section allows, and RB 0 of the
next symbol (see Findings). The REs after a drop are left untimed for 320 REs, for the hold below.

Two cases were added to the tags run, which stays within the bench's 12 runs:

* remote 10, which trails remote 8, is dropped nine REs before the end of RB 2 of symbol 4 of subframe 3, after the
  weights of RB 3 were read and their power sent; partition 2 keeps remotes 8, 9 and 11, and RBs 3 to 5 of that
  symbol are checked RE by RE;
* partition 3, which holds no reference remote of carriers 0 and 1, is emptied by the drops of remotes 13, 14 and
  15 (the last in reference symbol 3) and then by REMOTE_EN, which disables remote 12; remote 12 is enabled again
  and all four join at subframe 4.

On release 1.1's RTL with the bench of release 1.2 (``make eco2-bench-bad``), the tags run fails at the first RB after
a drop in subframe 0 (remote 7 in partition 1, the REs 24 to 47 of symbol 8)::

    tags             0.1 s  BENCH FAIL cycle 6252: element 600 (RE 1176, tag 20): expected Q 2867 I 2250, seen Q 2442 I 1917

The seen values are 0.85 of the expected ones, the gain of a power that holds one remote too many. With the error
limit lifted, the run fails in six RBs, each the RB after a drop: REs 1176, 2760, 2928, 6240, 6384 and 6696, the last
that of the new case (``BENCH FAIL cycle 31488: element 6120 (RE 6696, tag 10): expected Q -3284 I 2902, seen Q
-2943 I 2601``). The reset run fails the same way at RE 2136. So the reasoning held, and release 1.2 changes the RTL.

Cause and change
----------------

Only the partition knows the dropped remote's weights, and only the top can keep the combiner from starting the next
RB. A drop can come as late as the last RE of an RB, a few cycles before the top needs the next RB's power for its
table lookup, so the power cannot be taken back in time unless the reads stop. The change
(eco/mrc_power_fix.patch) is therefore in both levels:

* Partition, weight store: a sequencer waits until the lanes have been idle for 16 cycles, so that every RE read
  before the hold has passed the top's switch of gain, and until no weight read is pending. It then runs the power
  pipeline once for each carrier slot on the prefetched weights of the dropped remotes alone, giving d, negates the
  sum in the next cycle, and sends five packets on pwr_*: 2^26 - d, three times 2^26 - 1, and 3. The top's power
  accumulator is 28 bits wide, so the five add to 2^28 - d, which takes d away. The prefetched weights of the dropped
  remotes are cleared when the sequencer is done, no longer at the drop. The partition holds each dropped remote's
  bit of pcfg_misaligned high until then; that bit already went to the top for STATUS.
* Top, read issue: no align_go is issued while any of the sixteen pcfg_misaligned bits is high.

The partition's pins, and the top's use of pwr_*, are unchanged. The hold lasted 47 to 97 cycles in the bench's runs
(a simulation probe at the top counting consecutive cycles of the hold; several drops close together add up), and
the REs behind it queue as behind a remote that left the sector, which *Konin-MRC interface*, section Latency, now
names. Without the top's hold (probe p_nohold, the RTL of release 1.2 with the hold taken out of the issue), the tags
run fails at RE 2760 and the reset run at RE 2136, both one RB after a drop, where the correction arrived after the
RB had started. With the patches, all 12 runs pass (``make eco2-bench``)::

    tags             0.8 s  BENCH PASS  FIGURE max_latency_cycles 13

The partition's netlist change
------------------------------

The patched RTL is synthesized as release 1.0's (21,674 cells against 21,457). scripts/eco_scan_netlist.py gives it
release 1.1's scan chains: every register that is a scan register in release 1.1's final netlist takes the same
cell, with its scan input from the register or delayed scan input that feeds it there, and the stitching's own cells
(scan input delay cells, lockup latches with their ties, scan output gates and buffers) are copied. The 23 new
registers go to the start of chain 0, which then holds 440 flops (417 before), the other chains are unchanged, and
synthesis' names of the form _N_ become eco2_N, so that no new cell takes the name of one that went. Release 1.1's
final database then takes on that netlist (flow/mrc_part/eco2.tcl, with the hook of tools/): 274 cells come and 44
go, and the pins of 424 nets change. The registers all pair by name, and none changes its cell. The new cells are
placed with every cell of release 1.1 locked (21.6 um of displacement at most), the changed nets are routed
incrementally with no router violation and no antenna violation, and fill is placed again. Release 1.0's timing rounds
then ran. Before the fanout repair of the next section, the slow round read -0.643 ns before repair (pwr_data,
whose adder now feeds a three-way choice) and +0.051 ns after it; with it, the slow round read +0.056 ns before and
after, and the fast round +0.103 ns of hold, with no change in either.

The strip's netlist change
--------------------------

flow/mrc_top/eco2.tcl finds the read issue by query: the net of align_go's D input, followed back through buffers
and pairs of inverters to the a21oi that computes it. Its B1 input alone sets the issue low, and its path had 0.395
ns of slack in release 1.1, against 0.149 ns through its A inputs. A nor4 (sg13g2_nor4_2) stands beside each
partition's four pcfg_misaligned pins, with a diode at each input, as at the strip's other loads that a partition
output drives; its output goes to the centre through sg13g2_buf_8 cells at most 600 um apart, the first beside it, to
a nand4, and an or2 adds the nand4's output to the a21oi's B1. A first version put the gate after the a21oi's
output (-0.257 ns after the timing round, since the issue path through the A inputs had only 0.149 ns), and a second
left the nor4_1 to drive 514 um to its first buffer (-3.223 ns before repair). The version kept read +0.061 ns before
the slow round and +0.115 ns after it, and +0.097 ns of hold at the fast corner. The routing and antenna steps are
those of the partition's change.

Fanout and clock of the new logic
---------------------------------

Synthesis leaves fanout to the layout, and the first sign-off of the partition (run eco2-part-1) failed its
electrical check on 27 pins over the cells' fanout limit of 8, among them u_wstore.term_valid, which now drives 32
pins, and two of the clock tree's leaf buffers, to which the netlist change had added new registers. The edit stage
therefore runs repair_design on the placement's estimate of the wires, with the cells of release 1.1 kept from it
(dont_touch while it runs): it found 23 fanout violations and one slew violation and put in 57 buffers in 38 nets.
The new registers on a leaf that then drives more than 8 pins are taken in order of x, in groups of at most 8, and
each group gets a new leaf buffer of the same cell, driven by the nearest parent of leaves with fewer than 8 loads:
three leaf buffers for 20 registers, 35 to 101 um from their parents. The tree's other cells stay. A first version
took the nearest leaf with room instead, which lay 356 to 761 um away and ran out before the last registers.

Equivalence
-----------

The partition's final netlist is proved equal to the patched RTL (``make eco2-equiv-part``, exit 0, scan held off);
release 1.1's final netlist is found different from it (``make eco2-equiv-bad``). The strip's final netlist is proved
equal to the patched RTL with the partition as a box compared at its pins (``make eco2-equiv-top``, exit 0), and
release 1.1's strip is found different from it (``make eco2-equiv-top-bad``).

Size of the change and the goals
--------------------------------

The goals were set from the edit stages' own reports and the timing rounds, before the sign-off runs that judged
them. Partition: the netlist change brings 274 cells and takes 44, and changes the pins of 424 nets; the fanout
repair adds 57 buffers in 38 nets and the clock three leaf buffers; the timing rounds may add a few cells, and
legalization may move a cell beside a new one; the router draws neighbours again. Strip: 18 cells (four nor4,
twelve buffers, a nand4 and an or2; the diodes are not counted), none removed, one resized and moved cell of the
timing round, the sixteen pcfg_misaligned nets routed again along the strip with the nets of the change, and the
neighbours that the router draws again.

============== ===== ============================= ===== ==============================
figure         goal  partition (frozen check)      goal  strip (frozen check)
============== ===== ============================= ===== ==============================
cells_added    350   334                           24    18
cells_removed  44    44                            0     0
cells_resized        0                                   1
cells_moved    3     3                             1     1 (rebuffer7219)
nets_rerouted  700   653                           260   236
============== ===== ============================= ===== ==============================

The frozen tables keep ports, pins, pin order, outline, clock tree and placement, with these exceptions, named in
each configuration with their reason: the partition's 23 new registers and its three new leaf buffers join its
clock tree, its 44 replaced cells go, and three of its cells (_34135_, _34172_ and load_slew8159) moved by one or
two sites, 0.48 to 0.96 um, when the ECO's stages legalized the cells beside them; in the strip, rebuffer7219, which
the timing round resized, moved by 4.32 um. Release 1.0's timing rounds do not lock the other cells, as the ECO's
edit stages do.

Findings
--------

* After a misplaced start of symbol in a partition's leading remote, RB 0 of the next symbol is combined with the
  weights of another RB too, since the partition's RB count is off until the next start of symbol and its prefetch
  for RB 0 was made by that count. Narrowed to the end of the symbol, the tags run fails on release 1.1's RTL at RE
  720, the first RE of the next symbol (``expected Q -1893 I -2534, seen Q -1804 I -2416``). *Konin-MRC interface*
  said that only the REs up to the end of that symbol may use other RBs' weights; it now says RB 0 of the next symbol
  too. The RTL is not changed for it.
* A disable does not take its remote's weight power back: an RB whose weights were read before the disable keeps it,
  which is RB 0 of the next symbol when the disable is written in the last RB of a symbol. *Konin-MRC interface* now
  says so. No run writes a disable in the last two RBs of a symbol, so this follows from the RTL alone.
* The strip's mutation check drew the same 30 mutants, and the bench of release 1.2 at first let one more survive
  (23 of 30): the catching term of remote 3 of partition 0 stuck at 0. In the remotes run the drops of remotes 1, 8
  and 12 before the join of remotes 3 and 4 now hold the combiner, so the sector was still behind when remote 3
  trailed into the join and no longer waited for it. The drops are now made early in symbol 8, so the sector catches
  up first; with that mutant put in by hand (probe p_m29), the remotes run fails at the join (``latency of RE 2016 is
  15 edges with its lane free, expected 13``), and passes without it.

Not run
-------

* A disable in the last RB of a symbol, as above.
* The kit's extra DRC rules at the strip, which the top's configuration leaves out as a release does above 10,000
  cells (release 1.1's strip passed them in run top-extra-3).
