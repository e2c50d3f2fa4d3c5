Slice DRC on the merged GDS
===========================

The rule deck had never been run on the slice. It was run with
``signoff run signoff/slice.toml --only drc --out build/signoff/slice-drc``
on the slice's GDS with the eight partitions merged in.

Run time
--------

Sign-off checks a die of this size on a fifth of its 10 um windows, drawn
with a bias to the windows that hold more wires. The 850 x 400 um slice has
3,400 windows, so each run checks 680, each with 0.6 um of margin, and with
``-j 4`` it completed about 3.6 windows a minute. A run therefore takes
about three hours, and a whole run of the slice at least as long.

Route 9
-------

The run on route slice-route-9 was stopped after 41 windows, all in the
spine (y 180 to 220 um), to let other runs have the lock. Its markers by
rule:

====================== ======== ===============================================
Rule                   Markers  Judged
====================== ======== ===============================================
V7.M8.AUX.2            23,145   stock: via arrays under the grid's wide straps
V5.M6.AUX.2            10,384   stock
V4.M5.AUX.2            9,830    stock
V2.M3.AUX.2            4,848    stock
LIG.S.4-5              2,453    stock: the kit's cells
M4.S.5, M4.S.3, M4.S.4 1,238    stock: wire rules the technology LEF lacks
V6.M7.AUX.2            665      stock
GATE.S.1               375      stock
M5.S.5                 236      stock
GCUT.AUX.1             113      all in window margins
M4.W.5                 28       all in window margins
V1.M2.EN.2             7        all in window margins
M3.A.1, M2.A.1         3        all in window margins
====================== ======== ===============================================

Every marker of a rule that stock blocks do not break lay in the 0.6 um
margin of its window, outside the window itself, and sign-off counts only
markers that touch the window. They sit on the edges of cells that the
window's margin cuts through, such as a GCUT shape at a cell's edge whose
gate lies beyond the cut, so they need no fix.

Route 10, in the whole run
--------------------------

The whole run on route slice-route-10 checked all 680 windows in 52
minutes at ``-j 12`` and passed::

   pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   pass gds/cells: 0 cells differ between the GDS and the database
   pass deck: ran 258 rules
   note: 2446853 markers lie in 16 rules that stock blocks break too, and are not judged

====================================== ==================== ====================
Figure                                 Route 9, stopped     Route 10, whole run
====================================== ==================== ====================
windows checked                        41 of 680            680 of 680
markers of other classes, in a window  0                    0
stock markers                          55,659               2,446,853
====================================== ==================== ====================

The stock markers are mostly V7.M8.AUX.2 in the via arrays under the M8
mesh and the via rules under the partitions' own straps. No class needed a
fix.
