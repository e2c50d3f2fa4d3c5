Partition routes 3 and 4: static drop at the token buffers
==========================================================

The first whole sign-off of the partition (route 2) failed the IR check on
both rails, against the partition's 0.3% share of the static drop::

    fail drop/VDD: 0.61371 % (at most 0.3), 4.3 mV at g_buffer[1].u_buffer.u_ram (40.302, 24.96)
    fail drop/VSS: 0.59129 % (at most 0.3), 4.14 mV at g_buffer[1].u_buffer.u_ram (40.302, 24.96)

Cause
-----

The analysis feeds the partition over its 37 M6 pin shapes of each rail and
draws each token buffer's current (1.5 mW) at the middle of its M4 supply
bars. The segment currents that sign-off writes show where it builds up.
From the buffer's centre the current runs about 0.93 um along each 0.096 um
bar to the nearest core M5 strap (2.7 um pitch), then through a handful of
M5 to M6 vias that carry up to 0.76 mA each. The bars alone cost about 2 mV.
The state banks, at 5 mW, spread their current over bars at a third of the
pitch and were not the worst.

Fix
---

The sign-off drop script was rerun on the routed layout of route 2 with
the grid replaced in place (same cells, same power), to compare grids
before routing anything again:

=========================================================== ==========
Grid (VDD)                                                  Worst drop
=========================================================== ==========
Route 2 as built                                            0.61%
M6 straps at 2.7 um in place of 5.4                         0.49%
M5 straps at 1.08 um over each token buffer                 0.34%
Both of the above                                           0.27%
M5 straps at 0.54 um over each buffer, one on its centre    0.22%
=========================================================== ==========

The buffers now have a macro grid of their own, with M5 straps at 0.54 um
and a VDD strap on each buffer's centre line (route 3). The M6 pitch, and so
the partition's pins and its M6 routing, stayed as they were.

Sign-off's IR check on route 3 then passed VDD and failed VSS at a
standard cell::

    pass drop/VDD: 0.227 % (at most 0.3), 1.59 mV at rebuffer2177 (24.921, 9.99)
    fail drop/VSS: 0.48086 % (at most 0.3), 3.37 mV at clkbuf_leaf_80_clk (48.762, 36.72)

Two clock leaf buffers stand on one VSS rail in the 6 um channel between
token buffers 1 and 2. Their 50 uA runs 1.5 um along the rail to the only
VSS strap in the channel, and each rail reaches M5 through a single-cut
V2, V3 and V4 stack. Halving the core M5 pitch to 1.35 um puts more via
stacks on every rail. The same replay on route 3 gave 0.26% on VSS and 0.22%
on VDD, and route 4 was built with that grid.

Results
-------

============================ ============= ============= =============
Figure                       Route 2       Route 3       Route 4
============================ ============= ============= =============
IR drop VDD (%)              0.614         0.227         0.221
IR drop VSS (%)              0.591         0.481         0.240
Setup slack, SS (ns)         +0.084        n/a           +0.086
Hold slack, FF (ns)          +0.006        n/a           +0.007
Cell area (um2)              5,793.8       n/a           5,503.9
Router violations            0             0             0
============================ ============= ============= =============

Route 4 went through the whole sign-off run. Every measured item passed,
IR drop, routing, DRC and timing included, and the run still ended FAIL::

    SIGNOFF FAIL partition (not signed off): 23 passed; failed: gatesim, ir, sdc, exceptions, record

Three of these are pending rows under which nothing failed any more
(``gatesim``, ``ir`` and ``record``), and the list has since been cut. The
other two are one cause. ``constraints/partition_func.sdc`` bounds the paths
from ``u_error_scale.round_up``, a register that entered the RTL after the
partition's netlist was synthesized, so the routed partition lacks it. The
netlist still proves equal to the RTL, because the register holds a constant
0. Resynthesis and a new pass of the partition are the next step.
