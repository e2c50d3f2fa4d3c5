Revision B of the 1.0 GHz grade
===============================

Revision B's two changes, made by the same change scripts on the grade's
routed revision A partition, and the grade's revision B signed off at 1.0 ns.
Every figure below comes from the build of this session, whose revision A
DEF files equal those of the release run of 1.1 byte for byte
(``make check-release-defs``), and from the runs named in each section.

The layout (run revb-1ghz-layout-1)
-----------------------------------

``make revb-layout-1ghz`` ran ``flow/revb/round.tcl`` and
``flow/revb/flag.tcl`` on ``build/layout-1ghz``'s routed partition, wrote its
views and streamed the grade's slice again with it, with no change to either
script: each finds its registers, nets and spares by query, and found them
in the grade's netlist. 37 nets were routed again for the rounding and 17 for
the flag, with no router violation, and no cell was added, removed, resized
or moved.

What differed from 850 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ============================== ==============================
Item                                 850 MHz (partition-revb-2)     1.0 GHz (this run)
==================================== ============================== ==============================
product bits read                    ``product[16:0]``              ``product[16:0]``, the same
round-up register's tied input       ``_52416_/A``                  ``_51535_/A``
rounding gates                       16: 10 NAND2, 6 NOR2           16: 10 NAND2, 6 NOR2
rounding spares, by cluster          26, 10, 9, 49                  10, 32, 26
exponent detectors found             ``_28478_``, ``_28822_``       ``_27979_``, ``_28225_``
flag gates                           5: OR2, 2 NAND2, AND2, NOR2    5: the same kinds
flag spares, by cluster              43, 7, 2                       7, 9, 8, 40, 29
net that clears ``sts_word[7:4]``    ``_19017_`` (NOR2x1)           ``_29681_`` (NOR2x1)
free spares after both (script)      2.81%                          2.95%
==================================== ============================== ==============================

The spares differ because the grade's partition has its own placement; the
scripts take the nearest free spare of each kind to each gate's inputs.

The product bits (design review R4-11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the grade kept all 32 registers of ``u_error_scale.u_mul.product``
(``build/synth-1ghz/partition/registers.tsv``: each "kept", with its QN output,
behind the unit's clock gate), and the routed netlist holds them. The rounding
script now prints each register that it reads; in the grade's routed database
(a run of ``make eco-partition-revb`` with the grade's settings into a scratch
folder, whose revision B DEF equals the signed-off one byte for byte)::

   eco: reads product[16] from register u_error_scale.u_mul.product[16]$_DFF_P_ (SDFHx1_ASAP7_75t_L), net _01956_ in polarity 0
   eco: reads product[14] from register u_error_scale.u_mul.product[14]$_DFF_P_ (SDFHx1_ASAP7_75t_L), net _01954_ in polarity 0
   ...
   eco: reads product[0] from register u_error_scale.u_mul.product[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), net _01940_ in polarity 0
   eco: reads product[15] from register u_error_scale.u_mul.product[15]$_DFF_P_ (SDFHx1_ASAP7_75t_L), net _01955_ in polarity 0

All 17 bits that the rounding reads are there, each on its own register's
complement output, as at 850 MHz. The floorplan's sweep of dead logic
removes the low half of the copy ``error_whole`` in both builds
(the run record "Revision B rounding: the scaled error's low half is missing
from the layout" gives the cause), and leaves
``product``'s registers in place in both.

Timing of the rounding path (design review R4-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's own timing of the grade's revision B (run
partition-revb-1ghz-signoff-1, ``timing/func/SS``), the worst setup path into
``u_error_scale.round_up`` at SS, func:

=========================================== ========================= =========================
Figure at SS                                850 MHz (partition-revb-  1.0 GHz (partition-revb-
                                            signoff-2)                1ghz-signoff-1)
=========================================== ========================= =========================
period                                      1,176 ps                  1,000 ps
startpoint                                  ``product[0]``            ``product[1]``
spare gates on the path, and the AND        5 and the AND             5 and the AND
clock to Q of the product register          106.9 ps                  92.6 ps
spare gates and the AND                     448.3 ps                  472.5 ps
setup slack into ``round_up``               556.6 ps                  358.5 ps
=========================================== ========================= =========================

The path was read again with OpenROAD's timer on sign-off's own database,
parasitics and the project's constraints, and gave the same slack as
sign-off's endpoint table. Each spare gate takes 56 to 116 ps there: the
spares are NAND2xp5 and NOR2xp33 cells driving wires of 4 to 6 fF, with
slews up to 220 ps. The plan's estimate of about 30 ps a gate was too low
by a factor of two to three, and the change script's own timing report
(741.8 ps at the grade, 916.0 ps at 850 MHz) undercounts the same path;
sign-off's figure is the one that counts. The path keeps 358.5 ps at the
grade.

The flag's hold
~~~~~~~~~~~~~~~

The flag's clear is taken, as at 850 MHz, from the net that clears
``sts_word[7:4]``, which reads ``rst_n`` at the port. That port has no
minimum input delay, so the path from ``rst_n`` to ``sts_word[3]`` is the
partition's worst hold path in revision B: +0.76 ps at FF and +13.4 ps at SS
in sign-off (the change script's own report gave +0.2 ps at FF). It meets
hold, with little margin; it is listed among the weaknesses.

Equivalence (run revb-1ghz-equiv-1)
-----------------------------------

``make equiv-partition-revb-1ghz`` synthesized the patched RTL at 1.0 ns into
``build/revb-1ghz/synth`` (28,779 cells, 2,364 SLVT, 8.2%), proved that
netlist equal to the patched RTL, then the grade's routed revision B netlist
equal to it::

   equivalence: build/revb-1ghz/synth/dre_partition.v against the revision B RTL of dre_partition
   Verdict: EQUIVALENT (exit 0)
   equivalence: .../layout-1ghz/partition/results/asap7/partition/revb/6_final.v against the revision B synthesis of dre_partition
   Verdict: EQUIVALENT (exit 0)

16 s in all. Sign-off's equiv (6 of 6) and rtl (7 of 7) checks passed on the
same netlist in the whole run below.

The bench at the grade's period (run revb-1ghz-bench-1)
-------------------------------------------------------

``make bench-revb-1ghz`` ran the patched bench in Verilator at
``+period_ns=1.0`` ("revision_b: core clock 1.000 ns"): 12 passed, 0 failed,
``revision_b`` among them.

Sign-off of the partition (run partition-revb-1ghz-signoff-1)
-------------------------------------------------------------

The whole run of ``signoff/partition_revb_1ghz.toml`` with ``--record`` at
``-j 11`` took 17 minutes and ended::

   SIGNOFF PASS partition_revb_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +44.8 ps at SS (a path of revision A), hold +0.76 ps at FF (the
flag's clear), frozen 7 of 7 (ports, placement, base layers, clock tree,
pins, pin order and outline unchanged against the grade's revision A), the
goals of no cell added, removed, resized or moved, 56 nets routed again,
IR 0.25% VDD and 0.24% VSS, 107.1 mW, gatesim 24 of 24, mutants 29 of 30
and 18 of 20, lock passed.

Sign-off of the slice (run slice-revb-1ghz-signoff-1)
-----------------------------------------------------

The whole run of ``signoff/slice_revb_1ghz.toml`` with ``--record`` at
``-j 11`` took 50 minutes (the slice's DRC deck 25 of them), beside the
project checks and the hand-off on four threads, and ended::

   SIGNOFF PASS slice_revb_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +4.6 ps at SS and hold +12.8 ps at FF (the grade's revision A
figures, since the slice is revision A's, streamed again), port skew
25.6 ps, IR 1.43% VDD and 1.69% VSS, 864.7 mW, DRC passing on 680 of the
die's 3,400 windows, LVS, gatesim 24 of 24, mutants 27 of 30 and 18 of 20,
frozen (ports and clock tree unchanged against the grade's revision A
netlist), the goals of no cell added or removed, and levels::

   build/signoff/partition_revb_1ghz/report.json says PASS

The largest memory in use on the machine during the two runs, with the
checks and the hand-off beside them, was 34.3 GB.

Project checks and comparisons
------------------------------

``make checks-revb-1ghz`` (run checks-revb-1ghz-1) ran every project check
on the grade's revision B partition inside the grade's slice, streamed again:

========================================== ==============================================
Check                                      Revision B of the grade
========================================== ==============================================
flat timing, func, SS setup / hold         +17.8 / +27.5 ps
flat timing, func, FF setup / hold         +152.1 / +10.2 ps
flat timing, shift, SS setup / hold        +4,566.4 / +27.5 ps
flat timing, shift, FF setup / hold        +4,759.8 / +8.4 ps
clock insertion and skew, func, SS         504.6 to 558.7 ps, 54.1 ps (revision A's)
clock insertion and skew, shift, SS        492.8 to 557.5 ps, 64.7 ps (revision A's)
spares, partition / slice                  2.98% and 17.9 um / 3.13% and 20.8 um
SLVT, partition / slice / flat             5.5% / 11.0% / 6.3%
scan                                       2 partition and 8 slice chains, each
                                           shifts its length
four-state run of the patched RTL          FOUR-STATE PASS
========================================== ==============================================

All passed, in 23 minutes beside the partition's sign-off run. The clock
figures equal revision A's at the grade, since the tree is frozen. The
spare check counts every spare by its name, used or not, so it reads the
same share as revision A; the change scripts count the free ones, 2.95%
after both changes.

``make base-layers-speed-1ghz`` (run base-layers-1ghz-1, 14 minutes) read
every layer below M1 of both revisions' GDS files at both levels, flattened,
and found no shape on one side only: 16 layers, 3,981,966 V0 shapes in the
partition, and the slice's LIG and LISD layers with 11.5 and 31.6 million.

Hand-off (runs handoff-B-1ghz-1 and -2)
---------------------------------------

The first ``make handoff-B-1ghz`` built every view and report, then failed
in its new step, which collects the change scripts and the equivalence::

   grep -c "Verdict: EQUIVALENT (exit 0)" .../B/reports/changes/equivalence.rpt | grep -qx 2
   make[2]: *** [tools/handoff.mk:230: handoff-B-changes] Error 1

Cause: the step ran ``make equiv-partition-revb`` and counted the verdicts
in its log, but the first of the two proofs, the patched synthesis against
the patched RTL, was already made, so make did not run it again and its
verdict was not in that log. The count was 1, not 2. Fix: the report now
takes each step's verdict from that step's own log (``equiv-synth/equiv.log``
and ``equiv-handoff/equiv.log``), whether or not this call ran it.

=========================================== ========================= =========================
``make handoff-B-1ghz``                     first                     second
=========================================== ========================= =========================
views, netlists, SPEF, GDS, timing, IR,     built, each step passed   built, each step passed
spares
verdicts found in the equivalence report    1 of 2                    2 of 2
exit                                        2                         0, in 966 s
=========================================== ========================= =========================

The second run's summary, on the grade's revision B::

   timing: partition func slow: setup WNS 26.2 ps, TNS 0.0 ps, hold WNS 6.8 ps
   timing: partition func fast: setup WNS 157.8 ps, TNS 0.0 ps, hold WNS 4.0 ps
   timing: slice func slow: setup WNS 17.8 ps, TNS 0.0 ps, hold WNS 27.5 ps
   timing: slice shift fast: setup WNS 4759.8 ps, TNS 0.0 ps, hold WNS 8.4 ps
   ir: slice VSS worst drop 11.12 mV, 1.589%
   spares: partition has 1540 spare cells, 21 in use
   spares: slice has 1876 spare cells, 0 in use
   gds: PASS
   views: PASS
   eco: flag uses 5 spare gates (at most 30)
   eco: round uses 16 spare gates (at most 30)
   equivalence: routed partition against the patched RTL, 2 of 2 steps EQUIVALENT

The hand-off's own timing and drop figures come from its own sessions (the
partition timed alone with its constraints, the drop with a fixed activity)
and differ from sign-off's, which are the ones that count.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

============ ============== ======= ===================== ===============================
Level        Spare cells    In use  Share of cell area    Farthest cell from a spare
============ ============== ======= ===================== ===============================
partition    1,540          21      2.98% by name,        17.9 um
                                    2.95% free
slice        1,876          0       3.13%                 20.8 um
============ ============== ======= ===================== ===============================

The rounding took 16 gates and the flag 5, each within the 30 allowed.
