Rebuilds from a clean clone at 0d7ef04
======================================

Before release 1.1's own release run, both builds were made again from a
clean clone of the repository at commit 0d7ef04, each at the flow's default
of four layout threads, to see that the committed scripts give the layouts
that sign-off had judged. The grade's scripts act only under its settings,
so the 850 MHz layouts should not move, and the grade's routes were built in
folders of their own while they were tried.

=============================== ============================== ==================
Build                           Final DEF, SHA-256 (first 8)   Same as
=============================== ============================== ==================
850 MHz partition               c304b9c5                       release 1.0
850 MHz slice                   53bc1520                       release 1.0
1.0 GHz partition               c85db6c7                       partition-1ghz-route-3
1.0 GHz slice                   734db030                       slice-1ghz-route-11
=============================== ============================== ==================

The commands were ``make build-partition build-slice`` (run rebuild-850-1)
and ``make build-partition-1ghz build-slice-1ghz`` (run rebuild-1ghz-1), in
two clones side by side. Every final DEF file came out byte for byte the same
as the one signed off. Two earlier rebuilds of the 850 MHz levels, at
commits 34cf3ab and 8dd94ad, gave the same two files; an ECO script that
routed again every cell resized in place had changed the slice's file, and
it was changed back to do so only under the grade's setup repair.

``make handoff-A-1ghz`` built the grade's views from the same layouts (run
handoff-1ghz-1). Its own timing reports agree with the flat check (+17.8 ps
setup at SS, +8.3 ps hold at FF), and its IR estimates, which take a fixed
activity, read 0.60% in the partition and 1.37% VDD and 1.59% VSS at the
slice; sign-off's IR check is the figure that counts.
