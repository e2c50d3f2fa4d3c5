Partition route 5: the reshaped partition through sign-off
==========================================================

Route 5 takes the placement of run partition-place-6 through the clock tree,
routing and the whole sign-off run. The netlist is synthesized from the
frozen RTL and holds the revision B round-up register
``u_error_scale.round_up``, which the routed netlist of route 4 lacked.

Before
------

The whole run on route 4 failed on the constraints of that register and on
pending rows that no longer failed::

    SIGNOFF FAIL partition (not signed off): 23 passed; failed: gatesim, ir, sdc, exceptions, record

The ``set_max_delay`` of ``constraints/partition_func.sdc`` that keeps 250 ps
of slack for revision B matched no path, so ``sdc`` and ``exceptions``
failed.

Clock tree and routing
----------------------

The tree builder reports a wider tree than on the old outline, because its
sinks now spread over 200 um of width with the clock pin at the middle of
the bottom edge::

    [INFO CTS-0901]  Latency 263.8 - 285.9 ps, skew 22.1 ps, largest slew at a register 42.0 ps, wire 19442 um

Route 4 had 247.2 to 269.7 ps and 17,403 um of clock wire. Both exceed the
plan's partition budget of 250 ps, and the slice's tree must allow for the
17 ps more. Hold repair inserted 1,658 buffers (1,383 on route 4). Global
routing left no edge short of tracks, and the router ended with no
violation.

After
-----

A run of the timing, layout and goal checks first showed that the round-up
paths are timed again, with 17 endpoints under the 926 ps bound, and that
``sdc`` and ``exceptions`` failed only on their pending rows, which were then
removed::

    fail pending/*: nothing fails under the pending row partition:sdc: remove the row
    fail pending/*: nothing fails under the pending row partition:exceptions: remove the row

The whole run with ``--record`` then passed, in 48 minutes::

    PASS  slack        36 of 36 items passed, 773 s
    PASS  sdc          20 of 20 items passed, 1297 s
    PASS  exceptions   3 of 3 items passed, 1296 s
    PASS  ir           2 of 2 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 2524 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ============== ==============
Figure                       Route 4        Route 5
============================ ============== ==============
Outline (um)                 175.92 x       199.92 x
                             200.34         176.04
Die area (um2)               35,244         35,194
Sign-off                     FAIL           PASS
Setup slack, SS (ns)         +0.086         +0.054
Hold slack, FF (ns)          +0.007         +0.009
Cell area (um2)              5,503.9        5,571.7
Utilisation                  51.8%          52.0%
IR drop VDD / VSS            0.221% /       0.22% /
                             0.240%         0.21%
Clock tree at SS (ps)        247 to 270     264 to 286
Router violations            0              0
============================ ============== ==============

The worst setup path at SS runs from ``rst_n``, through its port buffer and
three hold buffers, to the synchronous reset of ``sts_word[5]`` (+54.5 ps
after the 850 ps port budget). Inside the partition the worst paths are in
the lanes' adders and multipliers (+56 ps). The worst hold path at FF is a
scan hop between two collector registers (+8.6 ps). The spares take 2.83% of
the cell area, the farthest cell is 17.6 um from one, every cell of the
error-and-scale unit is within 16.4 um and every driver of the write-back bus
within 13.7 um (``make check-spares`` and a query on the final database).

The views are written from 6_final, each corner in a session of its own,
with the clock pin's driving cell left out of the SDC. A fast view written
from a copy of the SDC without any ``set_driving_cell`` was byte for byte the
same, so the input drivers do not reach the timing model.

The committed scripts, run again from the same netlist into a scratch
folder, gave placed, clock-tree and final DEF files equal byte for byte to
the ones signed off. The early sign-off on the placed DEF passes lock,
placement, exceptions, constrained and sdc.

Sign-off's own notes still apply. Paths through the macros and the IR drop
are estimates, because both macros have typical views only and draw the
power that the limits state. LVS traced metal to the cells' pins without
extracting devices, since the kit has no LVS deck. The ``rtl`` proof left 93
of 24,627 compare points in the lanes' multipliers to 20,000 random cycles.
Flat timing of the slice on this partition has not been run.
