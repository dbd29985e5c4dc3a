Mutants at the top
==================

The top's last full sign-off run (RTL at commit 1a75aba) caught 23 of the 30 mutants of the draw over all
modules, against a bar of 26, and 18 of the 20 in control logic. Each survivor was traced through the RTL to
the ports of the top. Only one changes a port under an input that the specification allows, and the benches
now catch it. The draw and the RTL are unchanged.

Mutant 25 holds bit 7 of remote 4's count of held elements at 0 where partition 1 records a start of symbol
that a joiner keeps before its join. A count of 128 or more needs a joiner that holds elements beyond the skew
of 128, and a start of symbol there is always misplaced. The skew run now has this case in a third subframe.
Remote 4 rejoins 170 elements ahead of the slowest remote, holds 130 elements of the subframe at the join and
carries a start of symbol in its element 128. It defines that RE for partition 1, so remotes 5 to 7 are dropped
as they deliver it (Konin-MRC interface, section Joining the sector). The run then reads JOINED as 0xff1f and
STATUS as 0x200e0, REMOTE_MISALIGNED of remotes 5 to 7 and ESTIMATE_SKIPPED of carrier 1, whose reference
remote 5 is. With the mutant the count reads 0, the record is not kept and nothing is dropped, so run
so_mut_top fails at the first RE checked after the misplaced one::

    BENCH FAIL cycle 20867: element 3656 (RE 4232, tag 04): expected Q -4756 I -3623, seen Q -4773 I -3624
    25,all,caught,test=skew,"rtl/mrc_align.v:198: u_part1.u_align.g_remote[0].u_remote.offset[7] stuck at 0 ...

The reset run now sets a bit in each field of STATUS before its mid-traffic reset, reads STATUS as the first access after
it (edge 3) and reads every register before writing one. The bench also checks that out_data holds its last
value while out_valid is low, through a reset as well. Neither catches a mutant of this draw, but both were
seen to fail on a bad input: a copy of the output merge that clears out_data at reset, and an expectation of
the old STATUS after the reset.

::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

========================== ======================== ======== =========== ========
level and draw             before                   caught   after       caught
========================== ======================== ======== =========== ========
top, all modules           full run at 1a75aba      23 of 30 so_mut_top  24 of 30
top, control               full run at 1a75aba      18 of 20 so_mut_top  18 of 20
partition, all modules     mutants alone at 6059254 26 of 30 so_mut_part 26 of 30
partition, control         mutants alone at 6059254 20 of 20 so_mut_part 20 of 20
========================== ======================== ======== =========== ========

Both runs passed bench, 15 of 15 items. The partition's check passes. The top's stays below the bar of 26 with
these survivors, none of which changes a port of the top under the specification:

======= ============================================ ==============================================================
mutant  change                                       why no port shows it
======= ============================================ ==============================================================
1       u_cfg.ref_decoded[11] stuck at 1             only partition 0's reference of carrier 3 changes, which no
                                                     lane of the one-lane partition pairs with an element
3       u_part2 psum_commit never reset              it loads with psum_valid, and the top reads it only then
8       u_part1 pcfg_misaligned never reset          it loads at every edge from a register held in reset, and the
                                                     synchronizer holds reset for two edges after rst_n rises
11      u_part0 working RB_COUNT never reset         every commit loads it, and no RE is read after a reset before
                                                     the CARRIER write that any stream needs
12      u_part0 weight store A_REN stuck at 1        write cycles then also drive the read data, which is captured
                                                     only in the cycle after a read
21      u_part0 remote 2 next_slot never reset       it is read only while tracked is set, and each edge that sets
                                                     tracked loads it
95      read_carrier loaded in every cycle           the combiner takes it only in cycles of align_go, which always
                                                     follow an issue
105     stage write of u_part1 remote 3 every cycle  the extra writes go to stage entries that are free
======= ============================================ ==============================================================

The partition's own ports, where 3 and 21 would show, cannot be observed by the bench, which reaches no signal
inside the design. A probe of the first join found that the armed remotes of a partition with no joined remote
are checked against each other before the join, and that a remote rejected there makes the sector wait for its
next start of symbol 0 and join it a subframe out of step. The interface now describes this, and the reset run
covers it since the record "Join after a rejected remote". The case in which a joined remote delivered the
joiner's misplaced RE before the join is taken from the RTL and not run. On the changed bench, gatesim passed 24 of 24 items at each level (runs so_gate_top and
so_gate_part, on the synthesized and final netlists of the layouts then built) and coverage passed 3 of 3 at each
level (so_cov_top, so_cov_part).
