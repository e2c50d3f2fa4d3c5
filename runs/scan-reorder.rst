Scan reorder by clock leaf: partition route 2 and slice route 2
================================================================

Routes 1 of both levels spent most of their hold buffers on scan inputs.
The chains are stitched by location after the first global placement,
before the tree exists, so neighbouring flops in a chain often hang on
different leaves of the tree. Each such hop is a short path across the
skew between two branches, and fails hold at FF.

Fix
---

After the tree is built, and before timing is repaired on it,
``flow/common/scan_reorder.tcl`` walks each chain from its scan input and
regroups its flops by the cell that drives their clock pin. Each group keeps
the place of its first flop and the order of its flops, and the first and
last flop of the chain stay, so the chain ends where the stitch put it (never
on a synchroniser's first stage)::

    scan reorder: chain 0, 3797 flops in 265 leaf groups
    scan reorder: chain 1, 3798 flops in 238 leaf groups
    scan reorder: 5126 scan inputs moved

Results
-------

=========================== ============ ============ ============ ============
Figure                      Partition 1  Partition 2  Slice 1      Slice 2
=========================== ============ ============ ============ ============
Hold endpoints at the tree  3,242        494          (see text)   1,987
Hold buffers inserted       about 4,950  1,175        about 15,300 6,266
Cells (no fill or taps)     37,574       33,849       48,397       39,377
Cell area (um2)             5,793.8      5,479.7      7,019.5      6,276.4
Setup WNS at SS (ns)        +0.074       +0.060       +0.039       +0.063
Hold WNS at FF (ns)         +0.006       +0.006       +0.003       -0.020
Router violations           0            0            0            0
=========================== ============ ============ ============ ============

Both levels pass the floorplan check on their routed DEF, chains included.
The slice's worst hold paths at FF are now the result outputs
(``res_data[79]`` and others, -20 ps), whose hold is checked against the
mean arrival at the port registers. The router's repair did not see them
with its wire estimate. The slice is still over the ceiling of 24,000 cells,
and its spine latency (453 to 585 ps at SS) and skew (131 ps) are open,
as recorded in slice route 1.

Sign-off on partition route 2
-----------------------------

Sign-off's placement, macros, grid, routing, slack, clocks and electrical
checks pass on the routed partition (``build/layout/partition/final.def``):

============================== ==========
Figure                         Value
============================== ==========
Setup slack, func SS (ns)      +0.068
Hold slack, func FF (ns)       +0.006
Hold slack, shift FF (ns)      +0.006
Clock latency at SS (ps)       211
Register clock skew (ps)       28
Port skew (ps)                 8
Clock slew (ps)                26.6
============================== ==========

Paths through the banks and token buffers are estimates, because those
macros have a typical view only. DRC, LVS, IR drop, power and equivalence
were not run on this database.
