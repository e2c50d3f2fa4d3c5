Slice grid: where the drop was taken, and the meshes that replaced it
=====================================================================

Sign-off's IR check on route slice-route-8 failed on both rails::

   fail drop/VDD: 4.6723 % (at most 1.7), 32.7 mV at g_part[2].u_part
   fail drop/VSS: 5.0313 % (at most 1.7), 35.2 mV at g_part[7].u_part

Before changing the grid, the drop was split by layer with
``flow/slice/ir_layers.tcl``. It loads each instance with the power of
sign-off's workload run (98.2 mW for each partition, 6 mW for the spine),
feeds the rail at the bump points of ``flow/slice/power_sources.toml`` and
dumps the drop on each layer in bins of 10 um. On route 8 it gave the same
worst VDD drop as sign-off, 32.7 mV (4.67%).

Cause
-----

The worst drop on each layer of VDD, route 8:

======= ============ =====================================================
Layer   Worst drop   Taken on this layer
======= ============ =====================================================
M9      0.03 mV      nothing: three straps under every pad, fed there
M8      14.7 mV      14.7 mV along the 1.6 um straps to the nearest M9
M7      27.0 mV      12.3 mV along the 0.544 um straps, 10.8 um apart
M6      32.7 mV      5.7 mV through the vias onto the partition's M6 pins
======= ============ =====================================================

Every layer peaks in a column at the middle of each partition and is the
same along the whole height of the partition. The analysis draws each
partition's current near the middle of its M6 supply straps, which run
across the whole partition. That current then has to climb a few M7 straps
and run along the M8 straps, which stood in groups of three every 50 um, to
the nearest M9 strap under a VDD pad. Nothing but M8 carries current across
the slice, and M7 and M8 were each less than a tenth full of each rail.

Fix
---

M8 and M9 now carry only the grid, so both became meshes of 2 um straps at a
6 um pitch (the deck's widest strap and the spacing that it then needs), and
M7 over the partitions became 0.544 um straps at a 1.44 um pitch, with a
via array on every M6 supply pin each 1.44 um. The deck allows M7 no wider
than 0.64 um. M7 in the spine and the channels stays at 10.8 um, where the
router uses it. Each bump pad of 16 um now feeds the straps under it at
points 1.6 um apart over its whole length, where the old feed put three
points 5 um apart on each strap.

The grids were judged at the floorplan of the 850 x 400 um outline, with
the partitions alone drawing power:

=============================================== ========= =========
Floorplan trial                                 VDD       VSS
=============================================== ========= =========
slice-grid-1: route 8's grid at 850 x 400 um    5.06%     not run
slice-grid-2: M8 and M9 1.6 um at 5.2 um,       1.66%     1.77%
M7 at 2.16 um over the partitions
slice-grid-3: M8 and M9 2 um at 6 um,           1.40%     1.62%
M7 at 1.44 um over the partitions
slice-grid-4: as 3, pads feed their whole       1.32%     1.55%
length
=============================================== ========= =========

Trial 2 still failed VSS, which has 112 pads against VDD's 136, because
pads on the slice edge are shared with the next slice and are not counted.

Result on the routed slice
--------------------------

On route slice-route-9, the analysis with route 8's spine powers gave:

======= ================ ================ ================ ================
Layer   VDD, route 8     VDD, route 9     VSS, route 8     VSS, route 9
======= ================ ================ ================ ================
M9      0.03 mV          5.38 mV          not split        8.08 mV
M8      14.7 mV          5.60 mV          not split        8.13 mV
M7      27.0 mV          6.11 mV          not split        9.38 mV
M6      32.7 mV          9.22 mV          35.2 mV          10.87 mV
worst   4.67%            1.32%            5.03%            1.55%
======= ================ ================ ================ ================

The drop is now taken mostly in the M8 and M9 meshes, between the bumps and
the middle of each partition (``doc/images/slice_ir_drop.png``). The step
from M7 onto the partition's M6 pins is still 1.5 to 3 mV. Wider M6 straps
in the partition would take more vias at each crossing and lower it.

Unchecked
---------

Sign-off's IR check on route slice-route-10, which has the same grid,
passed with 1.31% on VDD and 1.55% on VSS (``runs/slice-route-10.rst``),
within 0.01 points of the layer analysis. The new via arrays between M6 and
M7, M7 and M8, and M8 and M9 had been through the rule deck only in the
spine's windows when this record was written (``runs/slice-drc.rst``).
