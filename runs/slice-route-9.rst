Slice route 9: 850 x 400 um, chains through the partitions first, lockup latches onto the ring
===============================================================================================

Route slice-route-9 is the first slice on the reshaped partition
(199.92 x 176.04 um, its first routed pass), built with ``make route-slice``
from copies of the partition's views and GDS. It changed three things
against route 8: the outline, the grid (``runs/slice-grid.rst``) and the
order of the scan chains.

Scan order and the hop onto the ring
------------------------------------

Route 8's sign-off failed slack, equivalence and the RTL check::

   fail setup/func/SS: -0.38997 ns, scan_in[5] to u_ring.u_node.out_valid$_DFF_P_/SI
   fail macros: 8 of 1248 macro inputs differ from the synthesised netlist:
   g_part[7].u_part/scan_in[0], ... and 3 more

Both came from the chain order. Each slice chain ran from its scan port
through the spine's share of flops and then into the partition, so a spine
flop drove the partition's ``scan_in[0]``, where the RTL has the slice's
``scan_in`` port. Chain 5's share began in the ring, straight from the scan
port, and that hop missed hold in shift by 120 ps, so the hold repair padded
it. In func the same path is bounded by the core period, and the padding
broke it.

The stitch now takes each chain from ``scan_in[i]`` through the partition's
two chains and then through the spine's share, which leaves the partition's
``scan_in[0]`` on the port. Within the share, the flops of each clock tree
form a group, core first, and a DLLx1 lockup latch stands where the chain
passes from the core tree to the ring tree. The latch is clocked with the
last core flop and opens half a scan_clk period after it, so the ring flop
behind it has 5 ns of hold in shift and needs no buffer. Chains 4 and 5
enter the ring, so the slice has two latches::

   scan chain 4: lockup latch scan_lockup_0 from u_core_clock_mux.u_mux to u_ring_clock_mux.u_mux before u_ring.u_node.out_data\[0\]$_DFF_P_
   scan chain 5: lockup latch scan_lockup_1 from u_core_clock_mux.u_mux to u_ring_clock_mux.u_mux before u_ring.u_node.out_valid$_DFF_P_

The reorder by clock leaf after the tree walks each chain from the
partition's ``scan_out[1]`` and treats each latch as a segment boundary.

Clock tree
----------

The tree settings were kept. The ring's delay chain took 13 buffers and
ends 6 ps before the core mean. ``make check-clock-tree`` on the flat slice:

======== ====== ========== ================== ========== ==================
Corner   Mode   Clock      Insertion, route 9 Skew       Insertion, route 8
======== ====== ========== ================== ========== ==================
SS       func   core_clk   493.0 to 564.8 ps  71.9 ps    503 to 555 ps
SS       func   ring_clk   528.7 to 539.2 ps  10.5 ps
SS       shift  scan_clk   491.4 to 563.3 ps  71.9 ps    499 to 585 ps
FF       func   core_clk   304.4 to 354.8 ps  50.3 ps
FF       shift  scan_clk   309.8 to 360.1 ps  50.3 ps
======== ====== ========== ================== ========== ==================

The latest sinks are now inside partition 3, whose own tree is 17 ps
longer across the 200 um edge, and shift no longer ends late in the ring.
Both modes keep 25 ps of the 590 ps limit.

Flat timing
-----------

``make check-flat-timing`` on the flat slice with the partition's routed
netlist and parasitics:

======== ====== ================ ================
Corner   Mode   Setup            Hold
======== ====== ================ ================
SS       func   +49.4 ps         +27.6 ps
FF       func   +271.0 ps        +8.9 ps
SS       shift  +4,687 ps        +27.6 ps
FF       shift  +4,826 ps        +8.9 ps
======== ====== ================ ================

Route 8 missed func setup at SS by 363.4 ps on the scan hop into the ring.
The worst func path is now inside partition 5. The hold ECO added 1,796
buffers, against 1,241 on route 8.

Scan
----

``make check-scan`` shifts a random pattern through every chain of the
final netlists. Each slice chain holds 8,667 or 8,668 flops (the partition's
two chains of 3,798 and the spine's share of 1,071 or 1,072), and each
shifted in exactly that many cycles, chains 4 and 5 through their latches
too.

The spares (3.22% of the slice's cell area, every cell within 20.5 um of
one), SLVT (3.4% of the slice, 3.1% flat) and four-state checks pass.

Sign-off on the route
---------------------

``signoff run signoff/slice.toml --only slack,equiv,rtl,clocks`` on route 9
(folder ``build/signoff/slice-9``) passed every item of the four checks:
setup slack +64.0 ps and hold slack +12.9 ps over every mode and corner, the
macro inputs and registers equal to the synthesized netlist and the RTL with
``scan_en`` at 0, and the port registers within their budgets of the mean
clock arrival. Its only failures were the pending rows of the checks that now
pass, which are removed. The RTL check settled 159 of its 27,168 compare
points by 20,000 random cycles rather than a proof, all of them product bits
of the distributor's norm multipliers.
