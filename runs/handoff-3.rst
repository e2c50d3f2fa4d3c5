Hand-off views of the new slice layouts
=======================================

Run handoff-3. ``make handoff`` ran on the build of the mended collector
and ring: revision A's routed partition (release 1.2's DEF file) and slice
slice-route-13 at 850 MHz, revision B's partition and the same slice
streamed with it, and the same pair at the 1.0 GHz grade on
slice-1ghz-route-13. It ran at two threads beside whole sign-off runs, from
16:28 to 19:40 UTC, and ended ``== handoff: failed: none``. The slice-level
timing now derates the state and token macros inside the partitions by 10%,
as the flat timing load does, so the slice's written SDC carries that
derate too.

Every read-back passed in all four folders: KLayout read each merged GDS
with eight partitions at the slice's 850 x 400 um die and the partition's
199.92 x 176.04 um outline (only the two memory macros empty); the router
found all 309 pins of the abstract in each of the three Liberty views and
linked the slice on the abstract; each written SDC read back on its
netlists. Revision B's folders hold the two change scripts (16 spare gates
for the rounding, 5 for the flag, at most 30 each) and the two-step
equivalence of the routed partition with the patched RTL (2 of 2 steps
EQUIVALENT).

Figures
-------

Worst slack, setup / hold, in ps, in ``func`` (shift setup is over 4,500 ps
in every case):

==================== ================= ================= =================
Level                slow (SS)         typical (TT)      fast (FF)
==================== ================= ================= =================
850 A partition      +49.4 / +27.6     +121.7 / +16.0    +163.5 / +8.9
850 A slice flat     +49.1 / +27.6     +205.5 / +16.0    +270.9 / +8.9
850 B partition      +20.4 / +27.6     +99.2 / +16.0     +142.9 / +8.9
850 B slice flat     +49.1 / +27.6     +205.3 / +16.0    +270.6 / +8.9
1 GHz A partition    +42.3 / +27.5     +120.5 / +16.0    +159.7 / +10.2
1 GHz A slice flat   +10.9 / +27.5     +116.1 / +15.6    +171.1 / +7.8
1 GHz B partition    +33.6 / +14.2     +114.1 / +4.0     +159.7 / +0.5
1 GHz B slice flat   +11.5 / +27.5     +116.7 / +16.0    +171.1 / +7.8
==================== ================= ================= =================

The slice flat figures at SS and FF equal those of ``make
check-flat-timing`` on the same layouts (+49.1 / +8.9 ps at 850 MHz,
+10.9 / +7.8 ps at the grade, +11.5 ps for the grade's revision B), which
loads the layout in the same way.

Static IR drop estimates at the typical corner and 0.7 V (the hand-off's
uniform activity, not sign-off's workload):

================ =============== =============== =============== ===============
Level            850 MHz VDD     850 MHz VSS     1 GHz VDD       1 GHz VSS
================ =============== =============== =============== ===============
partition        0.459%          0.541%          0.596%          0.594%
slice            1.233%          1.432%          1.369%          1.590%
================ =============== =============== =============== ===============

Each revision gave the same drops as its revision A. Spares: the 850 MHz
partition has 1,456 (2.83%, every cell within 17.6 um), its slice 1,806
(3.08%, 20.8 um); the grade's partition 1,540 (2.98%, 17.9 um), its slice
2,030 (3.22%, 20.5 um). None is in use in revision A; in revision B 21 of
the partition's are in use and none of the slice's.

Findings
--------

The grade's revision B partition keeps +0.5 ps of hold at FF alone, on the
exception flag's clear from ``rst_n`` with the port's minimum input delay at
0 ps; sign-off reads +0.76 ps there (partition-revb-1ghz-signoff-2 on this
build, as in the release run of 1.2). Flat, where the slice's reset synchroniser drives the
pin, the slice keeps +7.8 ps. The integration notes say so.

Unchecked
---------

The merged GDS files were not run through DRC or LVS here; sign-off's drc
and lvs checks read the slice and partition GDS files that the merge takes.
The hand-off views of the four-lane derivative were not built.
