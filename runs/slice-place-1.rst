Slice placement 1 and 2: reach of the spares
============================================

The first slice placement met timing and passed every floorplan item but one::

    FAIL  spares                 3.42% of cell area, 2 cells beyond 30 um, farthest 35.6 um (rebuffer3775)

Cause
-----

Spares were placed right after global placement, near the cells that stood
then. Repair added buffers later, and some landed in the strips between the
partition rows and the die edge, where no cell and no spare stood. One such
buffer was 35.6 um from the nearest spare.

Fix
---

Two changes went in together:

* The rows above the upper partition row and below the lower one are removed
  at the floorplan (``flow/slice/partitions.tcl``). No spine logic belongs
  there. Below the lower row, the rows of the centre channel stay, because the
  south pins come in there.
* Spares are now placed after repair at placement (``POST_RESIZE_TCL``), on a
  grid of 38 um over every row, whether or not a cell stands near a grid site.
  Any cell then farther than 20 um from a site gets a cluster of its own. Sites
  that the partitions push together are merged.

Results
-------

===================== ======== ========
Figure                Run 1    Run 2
===================== ======== ========
WNS at SS (ns)        +0.071   +0.035
TNS (ns)              0        0
Worst hold, FF (ns)   +0.002   +0.002
Spine cell area (um2) 5,458.8  5,593.0
Utilisation           80.6%    80.7%
Spare share           3.42%    3.63%
Farthest cell (um)    35.6     18.6
Overflow (tracks)     13       17
===================== ======== ========

Run 2 used the netlist of the project synthesis. The worst path is in the
distributor's norm multiplier (``u_distributor.u_norm``), 36 ps to spare at
placement with ideal clocks. The partitions are timed by their placed views,
so paths inside them are not in these figures. The clock tree and routing
were not run.
