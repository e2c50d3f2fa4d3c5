Four-lane derivative, first pass
================================

The four-lane derivative is revision A's frozen RTL with ``LANES`` = 4 at
850 MHz (``make TARGET-lanes4``). This record covers its first synthesis,
the floorplans of both levels, the layouts that decided the settings, and the
project's checks of the final layout. The whole sign-off runs have records of
their own below. Figures are at SS, 0.63 V, 100 C for setup and at FF for
hold, unless a line says otherwise. Every layout was built by laypnr at a
fixed thread count; the partition and slice gave the same DEF files at 4 and
at 8 threads.

Synthesis (lanes4-synth-1)
--------------------------

``make synth-partition-lanes4`` read ``build/lanes4/rtl``, a copy of
``rtl/`` whose package gives ``LANES`` = 4::

   synth: 36641 standard cells, 2446 SLVT (6.7%)
   Note: [FLOW-040] 36653 cells, 9696 of them registers, area 17564.5; the clock of 1176 ps is met with 1 ps to spare

=================== ============= ============= =========== ===========
Level               Estimate      Ceiling       Two lanes   Four lanes
=================== ============= ============= =========== ===========
partition           24,000        48,000        29,171      36,641
slice top           12,000        24,000        25,835      25,658
=================== ============= ============= =========== ===========

The partition has 26% more cells than the two-lane netlist: two more update
lanes, reductions that add four products a cycle, the wider read select and
write fan-out, and an output stage of twice the depth. The cell area is
5,392 um² of the 17,564.5 um² that synthesis reports with the macros. The
slice top does not depend on ``LANES``; its count moves only with the
partition's view (25,525 on the first partition's, 25,658 on the final one's).
At ``LANES`` = 2 the same rules gave the release's partition and slice
netlists byte for byte (``make synth-partition synth-slice
SYNTH_DIR=build/synth-check``, compared with ``cmp``).

Partition placement (lanes4-partition-place-1 and -2)
-----------------------------------------------------

Place 1 used the plan's estimated outline, 199.92 x 190.89 um (699 rows)::

   FIGURE cells 40180
   FIGURE cell_area_um2 6607.8
   FIGURE tap_area_um2 158.3
   FIGURE macro_area_um2 12172.2
   FIGURE utilisation_pct 50.7
   FIGURE wns_ns 0.073
   [INFO GRT-9010] 189 gcell edges exceed the adjusted capacity by 205 tracks; all have free tracks.

The measured 18,938.3 um² at 52% needs 36,420 um² of core, 184.16 um at the
core width, so the partition takes 682 rows and a die of 199.92 x 186.30 um
(37,245 um²). The congestion report put 150 of the 166 crowded edges in the
output stage's region at the spine edge (x 104 to 199 um, y 1 to 17 um),
which held 1,720 cells, twice the two-lane stage, in the two-lane region of
16 um. Place 2, on the new outline with the region 28 um tall::

   FIGURE cells 40718
   FIGURE utilisation_pct 52.1
   FIGURE wns_ns 0.063
   [INFO GRT-9010] 116 gcell edges exceed the adjusted capacity by 126 tracks; all have free tracks.

Placed timing met with 63 ps to spare, against the aim of about 5% of the
period. The placement of route 2 below, with the minimum input delays,
met with 76 ps; its worst paths are the ``col_data`` outputs, then the
error-and-scale unit's multiplier. The remaining crowded edges lie at the top of the output region and
below the middle bank pairs; global routing after the tree had 33 to 48
edges over by one track each, all with free tracks, and detailed routing
ended with no violation.

Partition routes (lanes4-partition-route-1 and -2)
--------------------------------------------------

Route 1 was place 2 with every input's minimum delay at 0, as in the
two-lane partition. ``signoff run --only timing,electrical`` passed (hold
+13 ps). Route 2 gave each input group the minimum delay from the first flat
layout (below). Both routed with no violation; route 2 is the final one::

   AREA cells 43241 cell_area 7055.5 taps 155.6 macros 12172.2 core 36413.3 util 53.23

``make equiv-partition-both-lanes4`` proved the synthesized netlist and the
routed netlist of route 2 equal to the derivative's RTL, each ``Verdict:
EQUIVALENT (exit 0)`` in about ten seconds.

Slice routes (lanes4-slice-route-1 to -7)
-----------------------------------------

Route 1, on partition route 1, with the two-lane slice's tree settings,
passed flat timing and the tree limits (498.8 to 564.8 ps in func and 505.6
to 571.7 ps in shift, at SS). Its hold buffers and the spine sides below
set the hold work.

The routes on partition route 2 came out later. With the two-lane tree
settings, the spine reached the partitions' ``clk`` pins at 325 to 354 ps
against 290 to 323 ps on route 1, and the whole flat tree moved by about
40 ps. The partition's views were the same to within 1 ps of clock-tree
path, and the partition's own tree (201.7 to 273.5 ps) was unchanged, so the
spine tree, built anew on a slice netlist and placement that had changed
with the partition's views, made the difference. Without the BUFx24 root and
BUFx12f trunk the tree reached the partitions earlier and ended at 569 ps.

======= ======================= =============== ========================== ========== ===========
Route   Tree settings           Early clock     Flat tree at SS, func      Flat skew  ``col_``
                                                                                      hold bufs
======= ======================= =============== ========================== ========== ===========
1       BUFx24 root, BUFx12f    none            498.8 to 564.8 ps          66.0 ps    4,528
2       BUFx24 root, BUFx12f    two levels      524.4 to 606.4 ps          82.0 ps    about 760
3       BUFx24 root, BUFx12f    one level       539.5 to 607.9 ps          68.4 ps    about 2,930
4       BUFx24 root, BUFx12f    none            537.8 to 605.4 ps          67.6 ps    --
5       builder's own cells     two levels      466.4 to 573.9 ps          107.6 ps   237
6       BUFx24, max skew 55 ps  two levels      447.5 to 558.7 ps          111.3 ps   806
7       builder's own cells     one level       479.8 to 568.5 ps          88.6 ps    1,385
======= ======================= =============== ========================== ========== ===========

Route 7 is the final slice: ``flow/slice/lanes4.mk`` and the derivative's
tree settings in ``tools/layout_slice.mk``. Routes 5 and 6 broke the skew
limit of 100 ps because the receive registers came too early, and routes 2
to 4 broke the insertion limit of 590 ps.

Hold at its cause
-----------------

``scripts/boundary_hold.tcl`` times the flat slice and gives, for each input
group of the partition, the earliest data arrival at its pin less the mean
clock arrival at that partition's registers, over the eight partitions. On
route 1 at FF::

   boundary: fast  func  bc_*     shortest spine side    31.2 ps at g_part[2].u_part/bc_data[20]
   boundary: fast  func  cfg_*    shortest spine side    25.2 ps at g_part[1].u_part/cfg_enable
   boundary: fast  func  col_*    shortest spine side    62.3 ps at g_part[2].u_part/col_ready
   boundary: fast  func  rst_n    shortest spine side    18.0 ps at g_part[2].u_part/rst_n
   boundary: fast  func  scan_*   shortest spine side    27.3 ps at g_part[3].u_part/scan_in[0]

Shift gave the same within 0.5 ps, and SS about twice these. The partition
takes them less a fifth (``bc_*`` 24, ``cfg_*`` 20, ``col_*`` 49, ``rst_n``
14 ps, in ``PARTITION_MIN_INPUT_PS``) and keeps 0 on ``scan_in``. On the
final layout the spine sides read 22.6, 4.7, 41.0 and -3.0 ps, because the
final spine tree reaches the partitions later relative to the spine's own
registers. The slice's hold repair, which reads the partition's views,
added the buffers that this needs on the spine side (nine on the ``bc_``
paths, ``register`` to ``dre_partition bc_*`` below), and flat hold passed at
FF in both modes.

The ``col_`` paths took their buffers because the partitions' output
registers and the collector's receive registers were clocked at the same
latency. Their 24 clock gates now move one level up the tree after it is
built (``flow/slice/early_clock.tcl``).

``scripts/hold_buffers.py`` on the routed DEF files, before (partition
route 1, slice route 1) and after (partition route 2, slice route 7):

=============================================== ============ ============
Path                                            Before       After
=============================================== ============ ============
partition: inputs from the spine                623          306
partition: scan hops and ``scan_in``            528          520
partition: into the token buffers and banks     579          586
partition: other paths                          534          554
partition, in all                               2,264        1,966
slice: ``col_`` paths into the collector        4,528        1,385
slice: spine registers into partition inputs    0            9
slice: ``sts_`` into the ring                   136          10
slice: token stream inputs                      183          238
slice: scan hops                                987          1,074
slice: other paths                              2,129        2,259
slice, in all                                   7,963        4,975
=============================================== ============ ============

The partition's inputs keep 306 hold buffers, mostly on ``bc_data``: the
repair aims at 10 ps beyond the 8 ps of hold uncertainty, and the port
registers are clocked later than the partition's mean.

Project checks of the final layout
----------------------------------

``make checks-lanes4`` on partition route 2 and slice route 7:

==================================== ==========================================================
Check                                Result
==================================== ==========================================================
flat timing, func, SS                setup +42.2 ps, hold +23.1 ps, TNS 0
flat timing, func, FF                setup +256.8 ps, hold +10.3 ps
flat timing, shift, SS and FF        setup +4,730.3 ps at SS, hold +10.3 ps at FF
clock tree, func, SS                 ``core_clk`` 479.8 to 568.5 ps, skew 88.6 ps;
                                     ``ring_clk`` 546.2 to 563.6 ps
clock tree, shift, SS                ``scan_clk`` 482.4 to 571.1 ps, skew 88.7 ps
clock tree, FF                       280.8 to 348.3 ps in func, 296.2 to 363.7 ps in shift
spares                               partition 2.54%, every cell within 27.3 um; slice 3.34%,
                                     within 22.6 um
SLVT                                 partition 2.3%, slice 6.9%, flat 2.8%
scan shift                           partition chains of 4,840 flops; slice chains of 10,751
                                     and 10,752 flops, each shifts its length
four-state run                       FOUR-STATE PASS, no control output unknown after reset
floorplan, partition                 every item passed (52.1%, banks, channels, pins, chains)
floorplan, slice                     failed at first, then passed (below)
==================================== ==========================================================

The first clock tree, checked before routing (``make
check-clock-tree-cts-lanes4``, the routed partition with the slice's placed
parasitics), read 525.5 to 603.9 ps in func and 611.2 to 689.6 ps in shift
at SS and failed the limit of 590 ps. At its latest sink the routed tree
reads 35 ps less in func and 119 ps less in shift. On the path to
``u_collector.res_data[48]`` in shift, the mux that takes ``scan_clk`` from
its input buffer, about 200 um from the south pin, reads 174.5 ps on the
placed estimate and 90.7 ps routed, and each level of the tree reads 10 to
20% slower estimated. The check is an estimate, and the routed check is the
one that counts.

The slice's floorplan check had never run on a slice before. On its first
run it failed three items on both the derivative and the two-lane slice,
each by a fault of its own: its utilisation band (79 to 85%) was that of an
earlier outline, it found a partition's column by a division that put column
3 in column 2 when the partitions start 5.2 um from the core's edge, and its
chain tracer stopped at the lockup latches, so the ring flops were "off a
chain". It now takes the band from the share of the core that the partitions
cover, counts columns by their order in x, and passes through the lockup
latches. Both slices pass, and a copy of the derivative's placed slice with
partition 0 flipped fails it (``partition_rows``, 1 out of place).

What was not run on the derivative: the hand-off (``make handoff``), the
cell census, the IR map by layer and revision B, which is not part of it.

Released layouts unchanged
--------------------------

The derivative's settings reach the shared scripts only through variables
whose defaults keep the released flow (``PDN_M5_PITCH_UM``,
``OUTPUT_STAGE_UM``, ``EARLY_CLOCK_CELLS``, ``BUMP_PERIOD_UM``). A clean
clone of commit 9b2d0b5 built both levels and both revisions at 850 MHz and
at the 1.0 GHz grade from nothing, one build after the other (20 min 44 s),
and ``make check-release-defs`` found the DEF files of release 1.2's eight
configurations equal to that release run's sums::

   build/layout/partition/final.def: OK
   build/layout/slice/final.def: OK
   build/layout/partition/results/asap7/partition/revb/6_final.def: OK
   build/layout/slice/results/asap7/slice/revb/6_final.def: OK
   build/layout-1ghz/partition/final.def: OK
   build/layout-1ghz/slice/final.def: OK
   build/layout-1ghz/partition/results/asap7/partition/revb/6_final.def: OK
   build/layout-1ghz/slice/results/asap7/slice/revb/6_final.def: OK
   release-defs: PASS

Whole sign-off runs (lanes4-partition-signoff-1 and lanes4-slice-signoff-1)
---------------------------------------------------------------------------

``signoff run --record`` on partition route 2 (7 threads, 24 min 56 s) and
slice route 7 (10 threads, 61 min 33 s), one after the other::

   SIGNOFF PASS partition_lanes4: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS slice_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================== ============================== ==============================
Figure                 partition_lanes4               slice_lanes4
====================== ============================== ==============================
setup slack, SS        +68.2 ps                       +48.7 ps
hold slack             +10.0 ps (FF)                  +12.9 ps (FF)
port skew              5.0 ps                         34.8 ps (bar 59 ps)
cells, synthesis       36,641                         25,658
cells, routed          43,241                         38,253
die                    199.92 x 186.30 um, 37,245 um² 840 x 440 um, 369,600 um², 1.91
utilisation            53.2%                          85.5% (partitions included)
power on the workload  103.2 mW                       832.2 mW
static drop            0.22% (limit 0.3%)             1.22% VDD, 1.17% VSS (limit 1.7%)
DRC                    pass                           pass on 740 of 3,696 windows
mutants                28 of 30, 18 of 20             26 of 30, 19 of 20
coverage               100% lines, 99.6% branches     100% lines, 99.6% branches
throughput             2,048 cycles, 4 lanes          2,048 x 4 = 8,192 (goal 8,192)
====================== ============================== ==============================

The slice's drop had been projected at about 0.92% VDD and 1.09% VSS from
the partition's measured power (the plan's section "Four-lane derivative"),
and its power at about 832 mW. The power came out at 832.2 mW. VSS came out
near the projection, and VDD at 1.22%, 0.30 points over it. ``make
ir-layers-lanes4`` gives the drop by layer: VDD reaches 4.61 mV in M9,
5.52 mV in M7 and 8.66 mV at the partitions' M6 pins, VSS 5.16, 6.82 and
8.19 mV. At the 40 um period the meshes carry less of the drop, while the
step from the M7 straps to the partitions' pins (3.1 mV on VDD), which the
projection scaled like the rest, does not shrink with the bump period. The slice's levels check read partition_lanes4's verdict of the
same build.

The partition's run started while the test cases were being written again
(``cancellation`` and ``specials``, finished 80 s after the run started), so
its bench, gate-level and mutant checks may have read either version. Run
lanes4-partition-signoff-2 repeated it with ``--record`` on the committed
cases (11 threads, 18 min 47 s) and ended the same way, with every figure
equal to the first run's but the bench's simulation time::

   SIGNOFF PASS partition_lanes4: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's run started after the cases were final.
