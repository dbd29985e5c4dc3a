Hand-off views
==============

The views that *Konin-MRC integration notes*, section Hand-off views, lists are built by
``make handoff`` from the finished layouts of both levels into ``build/handoff``. Nothing there is
committed. The target takes the SHA-256 of its inputs first, builds every view, runs every check
and then writes ``manifest.txt`` with the commit, whether the tree was clean, the inputs, each
check's verdict and the size and SHA-256 of every file. The manifest is not written where an input
changed during the build, and the target fails where a check failed.

Run handoff-1 built the views from copies of the finished partition (``6_final.odb``
635d892f13a9) and top (``6_final.odb`` 412f62443178) in ``build/snapshot``. The per-corner SPEF
files were not there yet, so the flow's one SPEF of each level stood in for all three corners::

    make handoff HANDOFF_PART_RESULTS=build/snapshot/mrc_part/results \
      HANDOFF_TOP_RESULTS=build/snapshot/mrc_top/results \
      HANDOFF_PART_SPEF_DIR=build/standin/mrc_part/spef HANDOFF_TOP_SPEF_DIR=build/standin/mrc_top/spef

where each stand-in folder held ``slow.spef``, ``typ.spef`` and ``fast.spef`` as links to the
level's ``6_final.spef``. The run took 95 s with at most four threads.

Views
-----

============ ============================================== ==============================================
view         files in build/handoff                         made by
============ ============================================== ==============================================
GDS          ``gds/mrc_top.gds``, ``gds/mrc_part.gds``      the flow's merged GDS of each level, copied
LEF          ``lef/mrc_top.lef``, ``lef/mrc_part.lef``      ``write_abstract_lef -bloat_occupied_layers``
Liberty      ``lib/LEVEL_CORNER.lib``, six files            ``write_timing_model``, a session each
netlist      ``verilog/mrc_top.v``, ``verilog/mrc_part.v``  ``write_verilog`` without fillers and decaps
SPEF         ``spef/LEVEL_CORNER.spef``, six files          the extraction of each corner, copied
SDC          ``sdc/LEVEL.MODE.sdc``, four files             ``write_sdc`` of the committed constraints
flat timing  ``flat/``                                      ``make flat-timing`` on the views above
pin orders   ``pins/north.txt``, ``pins/south.txt``         ``scripts/pin_orders.py`` from the final DEF
============ ============================================== ==============================================

Each timing model is written in a session that reads only its corner's libraries, in the
functional mode, from the functional constraints without their ``set_driving_cell`` lines and
with the clock tree built. The strip's model of a corner reads the partition's model of the same
corner. The slow, typical and fast models differ as they should (the strip's minimum period is
6.340, 4.077 and 2.773 ns, its longest clock tree path 3.140, 2.060 and 1.450 ns).

The netlists are the flow's with the antenna diodes kept (1,709 in the top, 52 in the partition).
The SPEF has a node on each diode, and without them every such node was reported missing and its
load was lost. The flat timing below runs on these netlists.

The SDC views hold the committed constraints as the layout program writes them against the
finished layout at the slow corner. Each port delay then stands against the register clock pin
that gives the mean clock arrival, and the scan controls are held by case analysis, scan_en and
test_mode at 0 in func and scan_en at 1 in shift.

Each pin-order file lists the edge's signal pins from west to east with their order, layer and
centre in um. The north file also names the partition pin at the same x on the partition's north
edge, which is the pin that each strip pin reaches.

Checks
------

The checks of ``make handoff`` and their bad inputs, which ``make handoff-bad`` runs and which
must each fail with the named fault, are these.

=============== ======================================== ============================================
check           run handoff-1                            bad input, which fails as it must
=============== ======================================== ============================================
pin orders      672 north and 76 south pins, all in the  two pairs swapped and one remote pin over
                order of the notes, each north pin       the wrong partition pin, 5 differences
                above the partition pin of its remote
supply pins     32 TopMetal2 straps across the strip's   the partition's LEF, whose supply pins are
                5172.96 um on each of VDD and VSS        on TopMetal1, 0 straps
scan controls   scan_en and test_mode at 0 by case       the flow's partition view, written with the
                analysis and without arcs, in all six    scan controls free, where scan_en has setup
                models                                   and hold arcs
GDS             the strip with 4 partitions and 26       the partition's GDS checked as the strip,
                SRAMs (2 + 8 + 16), the partition with   with 0 of each macro
                6, no empty standard cell or macro
model ports     both slow models against a session of    none, it fails only on a port without a
                the same layouts, see below              figure on one side or an unread line
constraints     FAIL, see the last section               the top's copy against the partition's
                                                         budgets
=============== ======================================== ============================================

The pin orders are compared with the notes as they stand (*Konin-MRC integration notes*, section
Pin orders). The script reads the remote table, the remote at the west end and the order within a
remote's group of the north edge, and the listed group of the south edge, so a change of the notes
needs no change of the script.

The supply pins are counted in the strip's LEF as follows. Of the lines from ``PIN VDD`` to
``END VDD`` (and of VSS), awk keeps the ``RECT`` lines after ``LAYER TopMetal2``, and
``grep -cE "^ *RECT +0 [0-9.]+ 5172.96 [0-9.]+ ;"`` counts those that run from x 0 to the width
that ``SIZE`` gives.

The scan controls are checked twice in each model, in the session's ``report_constant`` lines
(``scan_en 0 case=0``, ``test_mode 0 case=0``) and by the absence of any timing group on the two
pins. The second alone would not do for test_mode, which has no arc even in the flow's view with
the scan controls free.

Strip model against flat timing
-------------------------------

A session times each port of the flat design at the slow corner, with both netlists and both
SPEF files and the model's constraints, from a zero delay at the clock port and without clock
uncertainty. The period less a port's slack is then the setup or clock-to-output delay that a
timing model holds. The model's tables are read at ideal input and clock edges and at the load of
0.02 pF, added to the model's own pin capacitance. On the partition alone, whose model is written
from the same netlist, SPEF and constraints, the session agrees with the model within 0.011 ns on
every input, which shows that the two measure the same figure.

Run handoff-1 gave the following, in ns, for the worst bit of each port group. The last column is
the model less flat timing, bit by bit.

========= ====== ==== ====== ====== ====== ===================
group     dir    bits figure model  flat   model less flat
========= ====== ==== ====== ====== ====== ===================
cfg_data  input  32   setup  -0.487 -0.489 -0.0007 to +0.0131
cfg_valid input  1    setup  -0.659 -0.659 0.0000
out_ready input  1    setup  -0.021 -0.021 0.0000
rem_data  input  640  setup  0.190  0.190  -0.0001 to +0.0062
rem_valid input  16   setup  0.104  0.104  0.0000 to +0.0005
rst_n     input  1    setup  0.061  0.061  0.0000
scan_in   input  8    setup  -0.944 -0.946 0.0000 to +0.0138
cfg_ready output 1    delay  5.207  5.462  -0.2552
out_data  output 40   delay  4.163  4.367  -0.2045 to -0.1855
out_valid output 1    delay  3.859  4.048  -0.1891
rem_ready output 16   delay  4.312  4.521  -0.2089 to -0.1894
========= ====== ==== ====== ====== ====== ===================

scan_en, test_mode and scan_out have no path on either side, since func holds them constant.

Setup agrees within 0.014 ns. Every clock-to-output delay of the model is 4.8 to 4.9% below flat
timing, and the partition's own model shows 5.0% on every output. The model's delay arcs leave
out the late derate of 1.05 that the constraints set, while its setup checks hold it. A design
that times the strip as a cell under the same derates puts it back. The strip's slow model in a
wrapper with the derates of the constraints gives cfg_ready 5.467 ns, against 5.462 ns flat and
5.207 ns without them. An integrator who times the model without that derate sees its outputs up
to 0.26 ns early.

Flat timing
-----------

The flat-timing target ran on the hand-off's netlists and SPEF and passed::

    13472 figures; 2242 where the flat slack is below the budgeted one; 160 where only the budget has a path (port unused or constant at the top)
    flat timing: PASS

============ ========== ========== ========== ==========
session      func slow  func fast  shift slow shift fast
============ ========== ========== ========== ==========
flat, setup  0.170      1.821      0.000      0.000
flat, hold   0.317      0.108      0.317      0.108
part, setup  0.347      1.571      1.485      2.133
part, hold   0.205      0.104      0.105      0.018
============ ========== ========== ========== ==========

The flat shift sessions print a worst setup of -0.0000 ns. At the slow corner it is the top's
lockup latch of chain 3, which borrows 1.014 ns from its open phase, so that its slack is 0 by
construction. The sessions report 160 drivers without parasitics in each partition, the unused
read data of its two-port memories. The strip's model sessions report 8 more, the unread
align_head[1] and align_head[7] of each partition.

Open
----

* The per-corner extraction was not there, so the typical and fast views, the fast flat timing
  and the SPEF view rest on the flow's one extraction of each level. Without the stand-in,
  ``make handoff`` stops for lack of ``build/mrc_part/spef/slow.spef``.
* The constraints check fails. The partition's copy of the constraints it was laid out with gives
  align_commit a late input delay of 4.5 ns, where this commit's budgets give 1.35 ns, and the
  top's copy lacks the scan outputs' multicycle of this commit's flow constraints. The SDC views
  and the budgeted side of the flat table are therefore this commit's constraints, not those that
  the layouts were closed with. The top's copy was also written by a synthesis run after its
  finished layout, so it is no record of that layout.
* The strip's LEF reaches past its outline. Its obstructions run from y -0.63 to 1278.27 um
  against a height of 1277.66 um, because the grid's TopMetal1 straps end 0.63 um outside the die
  at the south and north edges, in the GDS too. Besides the TopMetal2 straps, VDD and VSS carry
  the ends of the Metal1 rails at the west and east edges and TopMetal1 stubs on the south edge,
  which the notes do not give as supply pins.
* The models' hold checks and early delays were not compared with flat timing.
* The GDS check counts macros and empty cells only. DRC and LVS of the views are the sign-off
  command's.

Release hand-off
----------------

``make handoff`` was run again in the clean checkout of commit 8b06cf2, after its ``make signoff``, on the release
layouts. Its manifest names that commit with a clean tree, lists 56 files and passes all six checks. At the slow
corner the strip's model gave the outputs earlier than flat timing of the same layouts: cfg_ready 5.954 ns against
6.244 ns, out_data 5.031 ns against 5.278 ns and rem_ready 5.311 ns against 5.565 ns, the ratio 1.05 of the late
derate. The inputs' setup agreed within 0.007 ns.
