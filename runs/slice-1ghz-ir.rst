Slice drop at 1.0 GHz by layer: run slice-1ghz-ir-1
===================================================

The grade's slice (route slice-1ghz-route-11) draws more power than release
1.0's, so its static drop was measured by layer, as the slice grid runs of
release 1.0 did, with ``make ir-layers`` (``flow/slice/ir_layers.mk``) at
both speeds. The target loads each instance with the power of sign-off's
workload run of the same build, each partition with its own run's power
(98.37 mW at 850 MHz, 107.15 mW at 1.0 GHz), feeds each rail at the bump
points of ``flow/slice/power_sources.toml`` and dumps the worst drop on each
layer. The slice drew 793.5 mW at 850 MHz and 864.6 mW at the grade.

============ ============== ============== ============== ==============
Layer        VDD, 850 MHz   VDD, 1.0 GHz   VSS, 850 MHz   VSS, 1.0 GHz
============ ============== ============== ============== ==============
M9           5.39 mV        5.87 mV        8.09 mV        8.81 mV
M8           5.60 mV        6.11 mV        8.15 mV        8.87 mV
M7           6.11 mV        6.66 mV        9.39 mV        10.23 mV
M6           9.23 mV        10.05 mV       10.89 mV       11.86 mV
M5           2.00 mV        2.59 mV        3.18 mV        3.47 mV
M1           2.07 mV        2.79 mV        3.68 mV        3.65 mV
worst pin    9.23 mV        10.06 mV       10.89 mV       11.86 mV
             1.319%         1.437%         1.556%         1.695%
============ ============== ============== ============== ==============

The 850 MHz columns are release 1.0's layout (slice-route-11). Sign-off's own
IR check agrees within 0.01 points at both speeds. At the grade, the whole
run slice-1ghz-signoff-2 read::

   Worstcase IR drop: 9.99e-03 V     Percentage drop  : 1.43 %    (VDD)
   Worstcase IR drop: 1.18e-02 V     Percentage drop  : 1.69 %    (VSS)
   PASS  ir           2 of 2 items passed

The worst VSS drop stands in the middle column of ``g_part[3]``, where the
analysis takes each partition's current. The M8 and M9 meshes between the
bumps and that column take three quarters of it, M7 a tenth and the step
from M7 onto the partition's M6 pins the rest. Both rails are within the
slice's 1.7%, so the grid was not changed. VSS keeps 0.1 mV, about 1% of its
share. Since M8 and M9 are already at the deck's widest straps and closest
spacing, the plan names M7 straps of 0.64 um over the partitions and more
via cuts between M7 and M8 as the change for a miss. Neither was tried.

An earlier whole run of the grade's slice (slice-1ghz-signoff-1) read 0.25%
on both rails because it started while the partition's own run was still
going, so that no partition power was counted (its levels check failed on
the same cause). The map is ``doc/images/slice_ir_drop_1ghz.png``, drawn by
``make ir-layers-picture-1ghz``.
