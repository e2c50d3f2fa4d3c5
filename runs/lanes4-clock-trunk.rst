Four-lane slice: the partitions' clock trunk
============================================

The four-lane slice laid out for the mended collector and ring
(lanes4-slice-route-11) missed the insertion limit of 590 ps, which the
first pass's slice (lanes4-slice-route-7) had met. This record compares the
two trees, gives the cause, the trials at the clock tree stage and the
layout that now meets the limit (lanes4-slice-route-12). The partition is
the first pass's throughout. Figures are flat, from the routed layouts at
SS without the derate for on-chip variation, as ``make
check-clock-tree-lanes4`` reads them, unless a line says otherwise.

Route 7 built again
-------------------

The first pass's layout was built again from its own commit (7f741dc) in a
checkout of its own, partition and slice, and ``make
check-clock-tree-lanes4`` there gave the first pass's figures to the tenth
of a picosecond::

   clocks: slow  func  core_clk  87134 sinks  insertion 479.8 to 568.5 ps  skew  88.6 ps  ok
   clocks: slow  shift scan_clk  87336 sinks  insertion 482.4 to 571.1 ps  skew  88.7 ps  ok

The two trees side by side
--------------------------

A probe on the flat load of each layout (the project's flat load, then the
arrival at each clock pin, and each path traced back to the port) gave:

=========================================== ================ ================
                                            route 7          route 11
=========================================== ================ ================
core clock mux output                       118.8 ps         110.8 ps
partitions' clock pins                      320.0-328.1 ps   336.4-346.3 ps
slice registers: first, median, last        479.8, 539.8,    551.0, 574.1,
                                            563.6 ps         593.3 ps
latest sink of all                          568.5 ps         593.3 ps
                                            (in a partition) (res_index[11])
tree builder's own estimate (placed)        352.0-587.8 ps   381.5-625.7 ps
levels of the tree                          9 to 17          9 to 19
=========================================== ================ ================

The partitions' clock pins are leaves of the same tree as the spine's 8,500
registers, seven levels from its root. Their trunks run first to the
spine's register clusters: the path to partition 2's pin (x = 315 um) goes
east to a level-2 buffer at x = 448 um, then west to x = 344 and 252 um, and
back to 320, 298 and 315 um. Route 7's path is as long, but its cells
differ: a root of INVx8 and an INVx13 at level 3 (14 ps for the stage),
where route 11 has an INVx4 root and BUFx12 and BUFx4f stages of 38 and
30 ps. The mux to the pin takes 202 to 208 ps in route 7 and 232 to 236 ps in
route 11.

The tree builder balances every register of the slice against the
partitions' pins plus their own trees (the partition view's
``max_clock_tree_path``, about 240 ps at SS), so the 16 to 18 ps at the pins
and the builder's slower levels moved the whole slice: its registers came
25 to 70 ps later, and the collector's result registers set the maximum.
Nothing in the settings changed between the two layouts. The mended
netlist (a ``col_ready`` for each partition, the ring's status crossing held
by the core reset) placed the collector and ring a little differently, and
the builder's clusters, cells and trunk routes followed.

Trials at the clock tree stage
------------------------------

Each trial ran the clock tree step alone on route 11's placed database and
was read on placed parasitics (the builder's report and the same probe); on
that estimate route 11 reads its partitions' pins at 381 to 386 ps and its
registers up to 637 ps.

=============================================== ================ =================
Trial                                           partitions' pins latest register
=============================================== ================ =================
route 11 as built                               381.4-386.4 ps   637.0 ps
one buffer beside the mux for the eight pins    383.7-397.6 ps   630.7 ps
the builder without insertion delays            461.6-469.6 ps   684.0 ps
a trunk by hand: root, two branches, four       367.2-371.5 ps   610.2 ps
leaves (kept)
=============================================== ================ =================

With one buffer for the pins, the builder hung that buffer two levels down
its tree and built five levels of its own behind it, so the pins came no
earlier. Without insertion delays (``-no_insertion_delay``) the builder
balanced nothing behind the clock gates and the partitions: the registers
spread from 395 to 684 ps. The trunk by hand keeps its cells and nets as
they are: a leaf buffer (BUFx16f) in the spine at each column of partitions
drives the column's two pins, a branch buffer (BUFx24) drives the leaves on
each side of the mux, and a root buffer (BUFx24) beside the mux drives the
branches (``flow/slice/partition_clock.tcl``, set in
``flow/slice/lanes4.mk``). The builder put the root behind its own first
buffer.

Route 12
--------

The trunk was taken through routing and the hold ECO (lanes4-slice-route-12)
in a checkout of its own, and then built again from a clean checkout of
commit df813f5 by ``make signoff`` (run record "make signoff at df813f5").

=========================================== ================ ================
                                            route 11         route 12
=========================================== ================ ================
insertion, func, SS                         536.3-593.3 ps   510.3-569.8 ps
insertion, shift, SS                        538.3-595.3 ps   516.7-576.2 ps
skew, func and shift, SS                    57.0 ps          59.5 ps
insertion, func and shift, FF               --               302.1-357.8 and
                                                             315.3-370.9 ps
ring_clk, func, SS                          565.1-581.6 ps   542.6-558.6 ps
partitions' clock pins                      336.4-346.3 ps   328.7-333.9 ps
slice registers                             551.0-593.3 ps   510.3-569.8 ps
first tree on placed parasitics, func       576.0-637.0 ps   556.4-611.1 ps
first tree on placed parasitics, shift      625.2-686.1 ps   601.3-660.2 ps
flat setup, SS, func                        +48.0 ps         +47.9 ps
flat hold, FF, both modes                   +10.3 ps         +10.3 ps
hold buffers at the slice top               4,621            8,660
slice top's cell area                       6,147.1 um²      6,485.6 um²
=========================================== ================ ================

``make check-clock-tree-lanes4`` passes in both modes at both corners. The
latest register is a word of the collector's first merge node
(``g_node[0].u_buffer.g_entry[1].entry[7]``), the earliest a word of its
receive FIFOs, which the tree clocks one level early on purpose. The routed
trunk takes 188 ps from the root's input to a pin (root 36 ps, the 210 um to
a branch 40 ps, the branch 52 ps, the leaf and its wires 61 ps), behind
35 ps of the builder's first buffer. The first tree on placed
parasitics still reads over 590 ps (``signoff/pending``); the routed tree is
the one that the limit is held to.

The layout's cost is in hold buffers. The repair at global route found
1,681 endpoints that missed hold, up to 22.7 ps on the collector's receive
FIFOs, against 109 in route 11, and inserted 5,708 hold buffers (1,646):
on the global-route estimate at FF the partitions' pins read 241 to 244 ps
(258 to 276 ps in route 11) and a receive register 401.1 ps (393.5 ps),
while routed they read 215 to 219 ps (206 to 212 ps). ``col_data`` paths into
the collector now hold 4,034 hold buffers, against 369. They add 338 um² to
the slice top's cell area; timing, the tree, the spares and the power are
given by the project's checks and the sign-off run of this layout.

``make checks-lanes4`` on route 12, in its own checkout before the clean
build, passed flat timing, the clock tree, spares and SLVT; the rest of its
checks ran in ``make signoff``.
