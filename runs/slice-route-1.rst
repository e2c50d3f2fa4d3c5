Slice route 1: first pass through the tree and routing
======================================================

This run took the slice of placement run 2 through the clock tree, routing
and the GDS merge, on the partition's views from partition route 1. It
routed with no router violations, but two results need work before the
slice can be signed off.

Clock tree
----------

The tree balances each partition's ``clk`` against the spine registers,
counting the tree inside the partition from its view (about 215 to 245 ps at
SS). The partitions' ``clk`` pins arrive at about 340 to 350 ps, against a
budget of 300, and the spine registers at 478 to 589 ps, against the 590 ps
limit from the slice pin. The register skew is 112 ps at SS against a limit
of 100. The clock mux and the length of the spine take the extra 40 to
50 ps before the partitions.

Hold and cell count
-------------------

About 15,300 hold buffers went in, 8,381 at the tree and 6,923 after global
routing. A repeat of the tree on the placed slice, timed at FF before any
repair, gave these failing endpoints:

============================== =========
Endpoint                       Count
============================== =========
Scan inputs of spine flops     1,783
Spine registers fed by a       361
partition output
Other (token inputs and more)  205
============================== =========

The spine's scan chains join flops that sit on different branches of a tree
with over 100 ps of skew, so most scan hops need hold buffers. With them the
slice holds 48,397 cells against the ceiling of 24,000, and the synthesized
spine was already at 25,690.

Results
-------

======================== ============ ============
Figure                   SS           FF
======================== ============ ============
Setup WNS (ns)           +0.039       +0.292
TNS (ns)                 0            0
Hold WNS (ns)            +0.022       +0.003
Spine latency (ps)       478 to 589   296 to 379
Skew, derates in (ps)    112          83
======================== ============ ============

The worst setup path runs in the distributor's norm multiplier
(``u_distributor.u_norm``). Timing counts the partitions by their views,
so paths inside them are left out. Flat timing, IR drop from the bumps and
the sign-off deck were not run.
