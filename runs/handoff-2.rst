Hand-off views of both revisions at the 850 x 400 um outline
============================================================

``make handoff`` ran on the databases in the layout build: revision A's
routed partition of partition-route-5 (199.92 x 176.04 um) and slice of
slice-route-9 (850 x 400 um, after the hold ECO), and revision B's partition
and slice from the spare-cell changes on them. Both revisions passed every
read-back. KLayout read each merged GDS with eight partitions, the die of the
DEF and the partition's own shapes, and only the two memory macros empty.
The router read the abstract and the three Liberty views of each revision,
found all 309 pins in each, and linked the slice on them, and each written
SDC read back on its netlists with no warning.

Figures
-------

Worst slack, setup / hold, in ps:

=========================== ================= ================= =================
Level, mode                 slow (SS)         typical (TT)      fast (FF)
=========================== ================= ================= =================
A partition, func           +49.4 / +27.6     +124.0 / +16.0    +168.8 / +8.9
A slice flat, func          +49.4 / +27.6     +204.4 / +16.0    +271.0 / +8.9
A slice flat, shift         +4687.0 / +27.6   +4778.8 / +16.0   +4825.7 / +8.9
B partition, func           -23.0 / +27.6     +77.4 / +16.0     +132.4 / +8.9
B slice flat, func          +49.4 / +27.6     +204.3 / +16.0    +270.9 / +8.9
B slice flat, shift         +4687.0 / +27.6   +4778.8 / +16.0   +4825.7 / +8.9
=========================== ================= ================= =================

Static IR drop at the typical corner and 0.7 V, solved by OpenROAD:

=============================== =============== =============== =========
Level                           VDD             VSS             Share
=============================== =============== =============== =========
A partition, worst cell         3.21 mV, 0.46%  3.79 mV, 0.54%  0.3%
A slice, worst partition node   8.63 mV, 1.23%  10.02 mV, 1.43% 1.7%
A slice, worst spine cell       6.05 mV, 0.86%  6.29 mV, 0.90%  1.7%
=============================== =============== =============== =========

Revision B gave the same drops to the hundredth of a millivolt. Each
partition drew 98.3 mW and the slice 807.5 mW. Both revisions have 1,456
spares in the partition (2.83% of the cell area, farthest cell 17.6 um) and
1,834 in the slice (3.22%, 20.5 um). None is in use in revision A. In
revision B, 22 of the partition's are in use (14 NAND2, 7 NOR2 and one OR2),
the 16 of the rounding change and the 6 of the flag that the changes' own
logs count.

Findings
--------

Revision B's partition misses setup by 23.0 ps at SS against its own port
budget. The exception flag's clear takes ``rst_n`` from the port, through
its hold buffers, into two spare gates::

   850.0 1134.3 v input external delay
    27.8 1163.3 v input429/Y (BUFx3_ASAP7_75t_L)
    ...
    57.7 1347.8 ^ spare_2_5/Y (NAND2xp5_ASAP7_75t_L)
    42.5 1390.3 v spare_29_21/Y (NOR2xp33_ASAP7_75t_L)
         1390.4 v sts_word[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
   -23.0   slack (VIOLATED)

Flat, where the spine's reset tree drives the pin, the path meets, and the
slice's worst slack is that of revision A. Taking the flag's clear from
``rst_n`` behind its port register, as the other port inputs are taken,
would give it a whole cycle.

The partition's drop here is about twice the sign-off figure of the same
layout (0.22% on VDD and 0.21% on VSS in partition-route-5), with the same
total power and the same feed over the M6 supply pins. Sign-off gives each
cell its own power from the testbench's workload, where this step spreads a
uniform input activity over the logic, so the hot spot lands elsewhere. The
hand-off figure is an estimate, and the sign-off figure decides the
partition's share.

Unchecked
---------

The merged GDS files were not run through DRC or LVS, and the base-layer
comparison of the two revisions is a separate target. The spare report
counts a spare as in use only when its output drives a pin, so a spare that
a change wired at its inputs alone would count as free.
