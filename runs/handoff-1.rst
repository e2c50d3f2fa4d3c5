Hand-off views on partition-route-4 and slice-route-8
=====================================================

``make handoff-A`` ran on the routed partition of partition-route-4 and the
routed slice of slice-route-8, taken from read-only copies of both
databases, with the bump feed points of the 800 x 450 um slice as committed
with that layout. The layouts at the 850 x 400 um outline did not exist yet,
and revision B's databases were missing, so ``make handoff-B`` failed on
its first step and listed the eight missing files, as it should::

   handoff B: missing input .../partition/results/asap7/partition/revb/6_final.odb
   ...
   handoff B: FAIL, inputs missing

Figures
-------

====================================== ================= ================= ================
Item                                   slow (SS)         typical (TT)      fast (FF)
====================================== ================= ================= ================
partition, func, setup / hold WNS      +77.1 / +26.7 ps  +144.6 / +15.8 ps +178.3 / +6.0 ps
partition, shift, hold WNS             +26.7 ps          +15.8 ps          +6.0 ps
slice flat, func, setup / hold WNS     -363.4 / +26.7 ps -106.7 / +15.8 ps +22.7 / +9.8 ps
slice flat, shift, hold WNS            +25.1 ps          +15.8 ps          +9.8 ps
====================================== ================= ================= ================

The slice's setup miss is the scan hop from ``scan_in[5]`` into the ring's
``out_valid`` flop that ``flat-timing`` and ``slice:slack`` already list. The
written SDC of each level and mode read back on its netlists with no
warning.

============================== ================ ================ =================
IR drop (OpenROAD, TT, 0.7 V)  VDD              VSS              Share
============================== ================ ================ =================
partition, worst cell          3.42 mV, 0.49%   3.21 mV, 0.46%   0.3%
slice, worst partition node    31.85 mV, 4.55%  34.27 mV, 4.90%  1.7%
slice, worst spine cell        8.35 mV, 1.19%   15.92 mV, 2.27%  1.7%
============================== ================ ================ =================

Each partition drew 98.75 mW (52.75 mW of logic at an input activity of
0.1 and 46 mW in its macros), and the slice 813.4 mW. Spares: 1,372 in the
partition and 1,680 in the slice, none in use, with shares of 2.70% and
2.71% and the farthest cells 19.7 and 20.2 um from a spare. KLayout read the
merged GDS back with eight partitions, the die of the DEF and the partition's
own shapes, and only the two memory macros empty. The router read the
abstract and the three Liberty views, found all 309 pins in each, and linked
the slice on them.

Causes and fixes
----------------

The first pass read both modes' SDC in one session to check them, and the
second clock on the partition's ``clk`` pin warned::

   [WARNING STA-9734] dre_partition_shift.sdc line 10, clock scan_clk takes the last pin of core_clk

Each written SDC is now read in a session of its own.

The router's own drop analysis read the slice far lower than OpenROAD and
the sign-off IR check on the same DEF, power and feed points:

============================== ================ ================ ===============
Slice VDD                      router           OpenROAD         sign-off ir
============================== ================ ================ ===============
worst partition node           11.69 mV         31.85 mV         32.7 mV
worst spine cell               7.7 mV           8.35 mV          not reported
============================== ================ ================ ===============

Both tools take a partition's load at one node of its abstract, and only
the router's reading of that node is out of line, so the hand-off IR step
now runs in OpenROAD, which also draws the maps in the same session. Its
slice figures are within 3% of the sign-off check's::

   fail drop/VDD: 4.6723 % (at most 1.7), 32.7 mV at g_part[2].u_part
   fail drop/VSS: 5.0313 % (at most 1.7), 35.2 mV at g_part[7].u_part

against 31.85 and 34.27 mV here, which ``slice:ir`` already lists. A first
OpenROAD run of the step read a voltage file left by the router's run,
because the solver had written none inside a captured output. The script
now removes the file before solving and fails when none is written.

The partition reads 0.49% on VDD here against its share of 0.3%, where
``runs/runs.csv`` gives 0.221% for partition-route-4. The power is within 1%
of the sign-off run's, and both feed the partition over its M6 supply pins,
so the difference lies in the layout that each read or in the solver. It
was not settled in this run, and the partition's drop at the new outline is
for sign-off to measure.

Unchecked
---------

A pass in which the IR script was changed while a session read it stopped
with an incomplete command, and the figures above come from a whole run
after it. Neither the merged GDS nor the SPEF was run through DRC, LVS or
a second extraction. The slice's extraction gave the same capacitance on every net as
the flow's own ``6_final.spef`` (83.94 pF in all).
