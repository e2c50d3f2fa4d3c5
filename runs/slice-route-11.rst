Slice route 11: the slice rebuilt from a clean checkout
=======================================================

Both levels were built again from a clean clone of the repository with
``make synth-partition route-partition`` and then ``make synth-slice
route-slice``, to see whether the committed scripts give the layouts that
sign-off had passed.

Partition
---------

The final DEF of the rebuilt partition is byte for byte the DEF of route
partition-route-5, and so is its LEF. The GDS files differ only in the time
stamp of their header.

Slice
-----

The rebuilt slice differs from route slice-route-10::

   COMPONENTS 206210 ;   (route 10)
   COMPONENTS 206973 ;   (clean rebuild)

Cause
-----

Route 10 was placed from a slice netlist synthesized at 06:38, before the
partition was reshaped, with the old partition's slow view in place of the
new one. The layout targets take whatever netlist ``build/synth/slice``
holds, and only ``make synth-slice`` redoes it when the partition's view is
newer. A clean checkout synthesizes the slice against the reshaped
partition's view, which gives 25,835 cells in place of 25,554, and a
different placement from there on.

Fix
---

The clean rebuild replaces route 10 as the slice's layout (route
slice-route-11). Route 10 stays recorded with its whole run, which passed,
but it cannot be rebuilt from the repository. ``make signoff`` always runs
``synth-slice`` ahead of the slice's layout, so it builds route 11.

Result
------

============================================ ================ ================
Figure                                       Route 10         Route 11
============================================ ================ ================
synthesized cells                            25,554           25,835
hold ECO, nets routed again                  1,723            1,618
flat setup at SS, func                       +49.4 ps         +49.4 ps
flat hold at FF, func                        +8.9 ps          +8.9 ps
insertion at SS, func                        527 to 571 ps    517 to 566 ps
insertion at SS, shift                       540 to 584 ps    518 to 577 ps
skew at SS, func and shift                   44.3 ps          49.5 and 59.1 ps
spares, slice                                3.18%, 22.3 um   3.00%, 21.2 um
SLVT, slice and flat                         5.1%, 3.3%       6.8%, 3.5%
scan shift, every chain                      pass             pass
four-state run                               pass             pass
============================================ ================ ================

The shift insertion at SS keeps 13.3 ps of the 590 ps limit, against 5.7 ps
on route 10. The flat timing and clock tree checks ran in the clean clone,
and the spare, SLVT, scan and four-state checks on the same files in the
working build.

Whole sign-off run
------------------

The first whole run of ``signoff/slice.toml`` on route 11 was killed by the
kernel for lack of memory 9 minutes in, while a run of revision B's slice
checks and the scan check's flat build ran beside it, with every check that
had ended passing. It was started again alone.

The second whole run, alone on the machine with ``-j 12`` and ``--record``
(run slice-signoff-3, 46 minutes), ended::

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ================== ==================
Figure                       slice-signoff-2    slice-signoff-3
                             (route 10)         (route 11)
============================ ================== ==================
setup slack                  +72.2 ps           +76.7 ps
hold slack                   +13.6 ps           +13.7 ps
IR drop, VDD and VSS         1.31%, 1.55%       1.31%, 1.55%
cell area                    6,341 um²          6,518 um²
DRC                          pass, 680 windows  pass, 680 windows
power                        793.3 mW           793.5 mW
============================ ================== ==================

The DRC deck ran on 680 of the 3,400 windows of 10 um, as sign-off draws them,
and found no marker of a rule that stock blocks keep.

