Release notes
=============

After release 1.2
-----------------

Two faults of the slice top are mended, and the slices are laid out again.
The partitions are unchanged: both revisions at both speeds rebuild to
release 1.2's DEF files.

* Each partition has a ``col_ready`` of its own. With one ready for both
  partitions of a head, words of one partition's next record could stop its
  twin's last word of the current record, and at ``LANES`` = 4 a short token
  followed by two unloads hung the head.
* The status crossing is held only by the core reset, so a status read right
  after a ring reset returns the live status. It returned 0 until the first
  transfer after the reset.
* The slice's flat timing check reads the constraints again after the
  parasitics and derates the macros inside the partitions by 10%, and the
  hand-off's slice timing and written SDC derate them the same way.
* The testbench has two more runs, ``collector_unloads`` and
  ``ring_reset_status``. Sign-off runs them as an extra bench of each slice
  configuration.
* Both clock muxes of the slice are fixed at the middle of the spine at every
  speed, and at the 1.0 GHz grade the slice's hold ECO takes back hold
  buffers from setup paths whose hold keeps room without them.
* In the four-lane derivative's slice, the partitions' clock pins take a
  trunk of their own from beside the core clock mux, built before the tree
  (``flow/slice/partition_clock.tcl``). On the spine's tree they hung seven
  levels deep, and the slice's flat tree read up to 593.3 ps in func and
  595.3 ps in shift, over the limit of 590 ps; with the trunk it reads up to
  569.8 and 576.2 ps.
* ``make signoff`` covers the ten configurations, the derivative's first,
  and goes on from where an earlier part of the same run stopped with
  ``SIGNOFF_RESUME=1``, in the same checkout at the same commit. On the
  build machine the ten take about ten hours.

Release 1.2's slice layouts are superseded. The current layouts are signed
off by ``make signoff`` at commit df813f5: every build, all ten
configurations SIGNOFF PASS and every project check passed (the README's
section "Status" and the run record "make signoff at df813f5").

Release 1.2
-----------

Release 1.2 adds revision B of the 1.0 GHz grade to release 1.1, so that the
grade ships in the same steppings as the 850 MHz part. It takes revision B's
two changes, the BF16 rounding of the scaled error term into the update lanes
changed from truncation to round to nearest even, and the sticky
per-partition exception flag in bit 3 of ``PART_STATUS``, made by the same
change scripts (``flow/revb/round.tcl`` and ``flow/revb/flag.tcl``) on the
grade's routed revision A partition, under revision B's rules: at most 30
gates a change, from the grade's revision A spares only, no cell moved, no
layer below M1 changed, the clock tree frozen. Release 1.1's six
configurations keep their layouts.

What it adds
~~~~~~~~~~~~

* Configurations ``signoff/partition_revb_1ghz.toml`` and
  ``signoff/slice_revb_1ghz.toml``: the grade's locked limits, the patched
  design at 1.0 ns, a ``[frozen]`` table against the grade's revision A, and
  build folders of their own (``build/layout-1ghz/.../revb``,
  ``build/revb-1ghz``).
* Revision B's function and layout flow by settings at either speed: ``make
  revb-layout-1ghz``, ``synth-partition-revb-1ghz``,
  ``equiv-partition-revb-1ghz``, ``bench-revb-1ghz``. The rounding script
  prints each product register that it reads.
* ``make checks-revb`` and ``checks-revb-1ghz``: every project check on a
  build's revision B, with the four-state run of the patched RTL. ``make
  base-layers`` compares both speeds, and ``make check-release-defs`` holds
  release 1.1's six DEF files.
* ``make signoff`` over the eight configurations, with the builds of both
  speeds side by side and the checks beside the sign-off runs
  (``scripts/signoff_all.sh``); a release run stops at once where the lock
  would not be judged.
* ``make handoff`` builds the grade's revision B views into
  ``build/handoff-1ghz/B``, and each revision B hand-off holds its change
  scripts, their log lines and the two-step equivalence result.

Results of the grade's revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the release run of 1.2: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone beside the lock at commit cbd4585
(tag v1.2), recorded as "Release run of 1.2" in ``runs/``. It built all
eight configurations from nothing, and each ended SIGNOFF PASS with
``"release": true`` and the lock judged, in 13,663 s (3.8 hours); every
project check of both revisions of both builds and both base-layer
comparisons passed beside the sign-off runs, and the DEF files of release
1.1's six configurations came out unchanged. The grade's revision B layout
is that of the whole runs partition-revb-1ghz-signoff-1 and
slice-revb-1ghz-signoff-1, and the hand-off, the rounding path and the
equivalence come from the run record "Revision B of the 1.0 GHz grade".

============================== =============================== ==================================
Target                         Specification                   1.0 GHz grade, revision B
============================== =============================== ==================================
sign-off verdict               SIGNOFF PASS at every level     PASS, partition and slice
core clock, setup and hold     1.0 GHz at SS, 0.63 V, 100 C    partition +44.8 / +0.8 ps,
                                                               slice +4.6 / +12.8 ps
flat timing of the slice       setup at SS, hold at FF         +17.8 / +8.4 ps
rounding path into round_up    --                              +358.5 ps at SS
clock insertion and skew       at most 590 ps, 100 ps          unchanged: the tree is frozen
port skew                      5% of the period, 50 ps         25.6 ps
SLVT cells                     at most 25%                     no cell added: 5.5% partition,
                                                               11.0% slice
static IR drop, slice grid     1.7% a rail                     1.43% VDD, 1.69% VSS
static IR drop, partition grid 0.3% a rail                     0.25% VDD, 0.24% VSS
power                          --                              107.1 mW a partition,
                                                               864.7 mW the slice
revision B changes             at most 30 gates each, from     16 (rounding), 5 (flag); no cell
                               spares only                     added, removed, resized or moved
spare cells                    2% of cell area, every cell     21 of 1,540 in use in the
                               within 30 um                    partition, 2.95% free; slice
                                                               3.13%; every cell within 21 um
base layers                    no difference below M1          none at either level
equivalence                    the patched RTL                 sign-off equiv and rtl; two-step
                                                               proof, both steps EQUIVALENT
DRC and LVS                    no error beyond a stock block's pass at both levels, the slice's
                                                               deck on 680 of 3,400 windows
scan                           every chain shifts              every chain of both levels
                                                               shifts its length
mutants                        85% of 30, 70% of 20            partition 29/30, 18/20;
                                                               slice 27/30, 18/20
============================== =============================== ==================================

Open items
~~~~~~~~~~

None: ``signoff/pending`` holds no row.

Known limits
~~~~~~~~~~~~

* The flag's clear, from ``rst_n`` at the partition's pin, is the grade's
  revision B partition's worst hold path: +0.76 ps at FF, with the port's
  minimum input delay at 0 ps. In the flat slice every hold path keeps at
  least 8.4 ps.
* The change scripts' own timing reports undercount the spare gates' delays
  (741.8 ps of setup slack on the rounding path at the grade against
  sign-off's 358.5 ps); sign-off's figures are the ones given.
* The limits of release 1.1 below carry over, but for revision B's scripts,
  which have now run on the grade's database.

Release 1.1
-----------

Release 1.1 adds a speed grade of 1.0 GHz to release 1.0: revision A from
the same RTL, with the same macros, outline, pin edges and port names,
closed with a core clock of 1.0 ns at SS, 0.63 V, 100 C. Every other target
of the specification is unchanged. The grade is built by the same scripts
and constraints with the settings of ``flow/partition/grade_1ghz.mk`` and
``flow/slice/grade_1ghz.mk`` (``make build-partition-1ghz
build-slice-1ghz``), signed off by ``signoff/partition_1ghz.toml`` and
``signoff/slice_1ghz.toml`` against the grade's locked limits, and handed
off into ``build/handoff-1ghz`` by ``make handoff``. Release 1.0's four
configurations are built as before.

What it adds
~~~~~~~~~~~~

* The two grade configurations and their build targets (``TARGET-1ghz``),
  with the core period taken by the constraints from ``CORE_PERIOD_PS``.
* In the partition, clock buffers kept out of the channels beside the token
  buffers, for the IR drop at the grade's power.
* In the slice, the outer columns' scan inputs beside their partitions, the
  registers that take ``res_ready`` held next to the result pins through
  global placement, the clock muxes fixed at the middle of the spine, and a
  setup repair on the extracted layout before and after the hold ECO.
* ``make signoff`` over six configurations and the project checks of both
  builds, the lock check of the grade in CI, the cell census
  (``make cell-census``), the drop by layer (``make ir-layers``) and the hold
  buffers by path (``scripts/hold_buffers.py``).

Results of the grade
~~~~~~~~~~~~~~~~~~~~

These figures come from the release run of 1.1: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone at commit fd3838c (tag v1.1),
recorded as "Release run of 1.1" in ``runs/``. It built all six
configurations from nothing, and each ended SIGNOFF PASS with ``"release":
true``; ``make checks``, ``make base-layers`` and ``make checks-1ghz``
passed on the same build, and ``make handoff`` built the views of both
revisions at 850 MHz and of the grade. The 850 MHz levels came out with
release 1.0's DEF files byte for byte and its figures, and the grade's levels
with the DEF files of its signed-off routes (partition-1ghz-route-3 and
slice-1ghz-route-11).

============================== =============================== ==================================
Target                         Specification                   1.0 GHz grade
============================== =============================== ==================================
sign-off verdict               SIGNOFF PASS at every level     PASS, partition and slice
core clock, setup and hold     1.0 GHz at SS, 0.63 V, 100 C    partition +43.9 / +9.8 ps,
                                                               slice +4.6 / +12.8 ps
flat timing of the slice       setup at SS, hold at FF         +17.8 / +8.3 ps
clock insertion delay          at most 590 ps at SS            559 ps func, 558 ps shift
clock skew                     at most 100 ps                  54.1 ps func, 64.7 ps shift
port skew                      5% of the period, 50 ps         25.6 ps
SLVT cells                     at most 25%                     5.5% partition, 11.0% slice,
                                                               6.3% flat
static IR drop, slice grid     1.7% a rail                     1.43% VDD, 1.69% VSS
static IR drop, partition grid 0.3% a rail                     0.25% VDD, 0.24% VSS
power                          --                              107.1 mW a partition,
                                                               864.7 mW the slice
spare cells                    2% of cell area, every cell     partition 2.98%, 17.9 um;
                               within 30 um                    slice 3.13%, 20.8 um
DRC and LVS                    no error beyond a stock block's pass at both levels, the slice's
                                                               deck on 680 of 3,400 windows
scan                           every chain shifts              every chain of both levels
                                                               shifts its length
mutants                        85% of 30, 70% of 20            partition 29/30, 18/20;
                                                               slice 27/30, 18/20
============================== =============================== ==================================

Open items
~~~~~~~~~~

None: ``signoff/pending`` holds no row. The release run's first two
sign-off runs, partition and slice at 850 MHz, gave the lock check as not
applicable, since the clone had no lock folder beside it; the four later
runs judged the lock and passed it, and ``signoff lock`` in the clone passed
after the run.

Known limits
~~~~~~~~~~~~

* The slice's VSS drop at the grade is 1.69% against 1.7%, 0.1 mV of
  margin. The plan names the change of grid for a miss, and it was not tried.
* The grade's slice keeps 4.6 ps of setup slack at SS on the partitions'
  views, and flat timing 17.8 ps, both on paths from ``res_ready``.
* Revision B's scripts have not been run on the grade's database. The
  grade keeps its spares (2.98% in the partition, 3.13% at the slice), and
  at 850 MHz revision B's gates had 916 ps of setup slack, but neither change
  is tried at 1.0 GHz.
* The limits of release 1.0 below apply to the grade too.

Release 1.0
-----------

Release 1.0 delivers the ORCAS-DRE slice in ASAP7 at 850 MHz in two
revisions. Revision A is the design as frozen at RTL freeze. Revision B is a
metal-only stepping of it, which changes the rounding of the scaled error to
round to nearest even and adds a sticky exception flag in ``PART_STATUS``.
Both revisions are built from this repository by ``make signoff`` and handed
off by ``make handoff``, as :doc:`integration` describes.

The release run of 1.0 is ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone at commit 64daf1e, followed by ``make handoff`` on the same
build. It built both levels and both revisions from nothing, including
revision B's change scripts, ran ``signoff run --release`` on the four
configurations one after the other, and ran every project check and the
base-layer comparison. Its verdicts, figures and the two attempts before it
are in the run record "Release run of 1.0" in ``runs/``. Every figure below comes from that
run unless its row names another.

Contents
~~~~~~~~

===================================== =======================================================
Item                                  Where
===================================== =======================================================
slice GDS of revisions A and B, with  ``build/handoff/A/gds``, ``build/handoff/B/gds``
the partitions merged
partition abstract (LEF, and Liberty  ``build/handoff/<revision>/abstract``
at SS, TT and FF)
netlists, SPEF and SDC of both levels ``build/handoff/<revision>/netlist``, ``spef``, ``sdc``
timing, IR and spare-cell reports     ``build/handoff/<revision>/reports``
revision B change scripts             ``flow/revb/``
revision B RTL and bench changes      ``eco/``, patches against the frozen tree
equivalence results of the changes    sign-off reports of the revision B configurations
                                      (equiv and rtl), release run
base-layer comparison of the two GDS  ``make base-layers``, release run
files
===================================== =======================================================

Results
~~~~~~~

============================== =============================== ========================== ========================== ==========================
Target                         Specification                   Revision A                 Revision B                 Run
============================== =============================== ========================== ========================== ==========================
sign-off verdict, --release    SIGNOFF PASS at every level     PASS, partition and slice  PASS, partition and slice  release run
core clock, setup and hold     850 MHz at SS, 0.63 V, 100 C    partition +54.5 / +8.6 ps, partition +25.7 / +8.6 ps, release run, sign-off
                                                               slice +76.7 / +13.7 ps     slice +76.7 / +13.7 ps     slack
flat timing of the slice       setup at SS, hold at FF         +49.4 / +8.9 ps            +49.4 / +8.9 ps            release run: make checks
                                                                                                                     (A), make handoff (B)
clock insertion delay          at most 590 ps at SS            566 ps func, 577 ps shift  unchanged (frozen tree)    release run: make checks,
                                                                                                                     sign-off frozen
clock skew                     at most 100 ps                  49.5 ps func, 59.1 ps      unchanged                  release run, make checks
                                                               shift
SLVT cells                     at most 25%                     3.0% partition, 6.8% slice no cell added              release run, make checks
slice outline                  about 2:1                       850 x 400 um, 2.125:1      the same                   release run, sign-off
                                                                                                                     goals
channels between partitions    at most 12 um                   10 um                      the same                   slice-route-11
partition utilisation          52%                             52.0%                      the same                   release run, sign-off
                                                                                                                     goals
static IR drop, slice grid     1.7% a rail                     1.31% VDD, 1.55% VSS       1.31% VDD, 1.55% VSS       release run, sign-off ir
static IR drop, partition grid 0.3% a rail                     0.22% VDD, 0.21% VSS       0.22% VDD, 0.21% VSS       release run, sign-off ir
spare cells                    2% of cell area, every cell     partition 2.83%, 17.6 um;  21 spares in use, 2.81%    release run, make checks;
                               within 30 um                    slice 3.00%, 21.2 um       free                       partition-revb-2
DRC and LVS                    no error beyond a stock block's pass at both levels        pass at both levels        release run, sign-off drc
                                                                                                                     and lvs
mutants                        85% of 30, 70% of 20            partition 29/30, 18/20;    partition 29/30, 18/20;    release run, sign-off
                                                               slice 27/30, 18/20         slice 27/30, 18/20         mutants
revision B changes             at most 30 gates each, from     --                         16 (rounding), 5 (flag),   partition-revb-2; sign-off
                               spares only                                                no cell moved              frozen and goals
base layers                    no difference below M1          --                         none at either level       release run, make
                                                                                                                     base-layers
throughput                     8192/LANES cycles a token for   4,096 cycles at LANES = 2  the same                   release run, sign-off
                               each head                                                                             bench and goals
============================== =============================== ========================== ========================== ==========================

The slice is timed at sign-off with the partition's Liberty views; the flat
figures read both levels' netlists and parasitics together. The spare share
of revision B counts the spare cells left free after the two changes.

Open items
~~~~~~~~~~

``signoff/pending`` lists no open item: every configuration ended SIGNOFF
PASS in the release run, and every project check passed.

Known limits
~~~~~~~~~~~~

* The shift insertion delay at SS is 576.7 ps against 590 ps, 13.3 ps of
  margin.
* The state banks and token buffers are the kit's ``fakeram_256x128`` and
  ``fakeregfile_64x64``, which have a typical Liberty view only and no
  layout. Every timing figure of a path through them is an estimate, and
  they are empty cells in the GDS.
* The kit's extraction rules hold one RC corner, so the SPEF files of the
  three corners are one extraction.
* The kit has no DRC sign-off deck beyond the flow's own rules. The flow's
  ``make lvs`` fails as installed, so LVS is the sign-off command's.
* The hand-off IR reports take a fixed switching activity and the
  specification's macro power, and at the slice each partition's load is
  taken at one node of its abstract. The sign-off command's IR check gives
  the figure that counts.
* Revision B's rounding change waits on the accuracy qualification.
  Revision A ships first.
* ``LANES`` is 2. A build at ``LANES`` = 4 passes the testbench, but it has
  no layout.
* The slice's DRC runs on 680 of the die's 3,400 windows, the ones that the
  sign-off command draws; the rest of the slice was not checked by the deck.
* The rtl check of the sign-off command proves all but 93 of the partition's
  and 161 of the slice's 24,627 and 27,170 compare points; those, in the
  multipliers' high product bits, rest on 20,000 random cycles.
* The project's own equivalence run of revision B's netlist directly against
  the patched RTL does not decide within its 20 minutes; it is proved in two
  steps through the patched RTL's synthesis.
* Mutants that survive (one of 30 and two of 20 in the partition, three of 30
  and two of 20 in the slice) are listed with their reasons in
  :doc:`verification`.
