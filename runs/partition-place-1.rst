Partition placement 1 and 2: outline and scan enable
====================================================

These runs placed the partition from a synthesis of the RTL as it stood, to
fix the outline and to see the placed timing at the slow corner.

Outline
-------

The width is set by the bank row. Eight banks of 16.72 um and four pin-access
channels of about 10 um make 173.76 um, which is the core width, so the die
is 175.92 um wide with a 1.08 um margin. The height follows from the area at
52% utilisation:

============================== ============
Item                           Area (um2)
============================== ============
Standard cells after synthesis 4,851
Scan flops over plain flops    600
Taps                           158
Spares (2.2%)                  120
Macros (8 banks, 4 buffers)    12,172
Total                          17,900
============================== ============

17,900 um2 over 0.52 is 34,400 um2 of core, or 198.18 um (734 rows) at the
core width. The die is therefore 175.92 x 200.34 um, taller than the planned
170 um because the netlist holds about 35% more cell area than the plan's
3,600 um2.

Scan enable
-----------

The first run met timing, but the placed netlist showed ``scan_en`` driving
all 8,301 scan enable pins from the port. The func constraints hold
``scan_en`` at 0, so repair never buffered it. The second run adds a tree by
location after global placement (``flow/common/scan_enable_tree.tcl``) and
keeps it from repair::

    scan enable tree: level 0, 512 buffers
    scan enable tree: level 1, 32 buffers
    scan enable tree: level 2, 2 buffers

The second run also spreads each pin group over its span of the bottom edge.
Before, the 147 broadcast pins sat in a 17 um block in front of the first two
token buffers.

Results
-------

===================== ======== ========
Figure                Run 1    Run 2
===================== ======== ========
WNS at SS (ns)        +0.084   +0.080
TNS (ns)              0        0
Worst hold, FF (ns)   +0.007   +0.004
Cell area (um2)       5,920.8  5,978.1
Utilisation           53.0%    53.2%
Overflow (tracks)     12       12
===================== ======== ========

Timing is at placement with ideal clocks, 5% OCV and 35 ps of uncertainty.
The worst path of run 1 ran through the normalising shift of the query
reduction's adder (``u_query_reduction.g_pair[0].u_add``, from
``s2_leading`` to ``sum``), 26 cells deep, with 84 ps to spare. No path needs an RTL
change at placement. The clock tree, routing and DRC were not run.
