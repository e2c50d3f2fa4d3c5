Partition route 1: clock tree, hold and the grid
================================================

This run took the partition of run 3 through the clock tree, routing and
the GDS merge, to see what the later stages ask of the floorplan and the
grid. Timing below is from the router's own extraction of the routed
database, one corner a session, with the project's func constraints.

Hold
----

The first routed pass inserted about 9,350 hold buffers, 7,755 of them at
the clock tree, where repair stopped at its buffer limit. Most endpoints
were scan inputs (``SI``): the chains join neighbouring flops, so their
paths are short, and the func constraints cannot switch the ``SI`` arcs off
with ``scan_en`` at 0. These paths need hold in shift too. The 20 ps hold
margin of the first pass sat on top of the 8 ps hold uncertainty, and a
margin of 10 ps halved the buffers to about 4,950.

Grid
----

The final report's static drop analysis, at the default activity and with
5 mW for each bank and 1.5 mW for each token buffer, fed at the M6 pins,
showed the worst drop in the rails of the densest logic (the error-and-scale
unit's multiplier), not at the macros:

=================== ============== ==============
M5 strap pitch      5.4 um         2.7 um
=================== ============== ==============
Worst VDD drop      19.7 mV (2.8%) 7.5 mV (1.1%)
Average VDD drop    0.76 mV        0.31 mV
=================== ============== ==============

The partition's share of the budget is 0.3%, so the grid still misses it
by this estimate. The default activity overstates the multiplier, which
works once a row, and sign-off's figure with the workload's activity is
still to come.

Results
-------

======================== ============ ============
Figure                   SS           FF
======================== ============ ============
Setup WNS (ns)           +0.074       +0.179
TNS (ns)                 0            0
Hold WNS (ns)            +0.019       +0.006
Clock latency (ps)       179 to 246   107 to 145
Skew, derates in (ps)    67           39
======================== ============ ============

The router left no violations. Cell area is 5,793.8 um2 (37,574 cells),
52.6% utilised. The latency stays inside the 250 ps budget at SS. The
skew figure counts the token buffers' clock pins, which the tree reaches
first (179 ps), and exceeds the 50 ps budget. Equivalence, IR drop with the
workload and the sign-off deck were not run on this database.
