Slice route 10: each chain ends on the core tree, and scan_out keeps its port net
================================================================================

Sign-off's structure and crossing checks on route slice-route-9 (folder
``build/signoff/slice-9b``) failed on the new chain order::

   fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], ... and 3 more
   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_ring.u_status.dest_data[43] (ring_clk) to scan_out[5] (core_clk)

Cause
-----

* Drivers. The stitch moved each ``scan_out`` port from the partition's
  ``scan_out[1]`` net to a buffer behind the spine's last flop, but the
  partition's net kept the name ``scan_out[i]``. The Verilog written from
  the layout then drove the port from both nets.
* Crossing. Chains 4 and 5 ended on a ring flop, so in func the port
  ``scan_out[5]``, which is timed against core_clk, was driven from the ring
  domain.

Fix
---

The stitch renames a net that keeps its port's name once the port has left
it. Where a chain passes onto another tree, the core flop nearest the
chain's last flop now moves to the end, behind a second lockup latch, which
is clocked by the ring tree. Every chain then starts and ends on the core
tree, and the slice has four latches::

   scan chain 5: lockup latch scan_lockup_2 from u_core_clock_mux.u_mux to u_ring_clock_mux.u_mux before u_ring.u_node.out_valid$_DFF_P_
   scan chain 5: lockup latch scan_lockup_3 from u_ring_clock_mux.u_mux to u_core_clock_mux.u_mux before u_ring.u_status.held[44]$_DFF_P_

The first attempt moved the last core flop in chain order instead of the
nearest one, which for chain 4 was a distributor flop at the west end of
the spine. It was stopped at the clock tree and not recorded.

Result
------

``signoff run signoff/slice.toml --only slack,equiv,rtl,clocks,structure,crossings,grid,macros,placement,routing,goals,power,ir,electrical,lvs``
on route 10 (folder ``build/signoff/slice-10``):

=============================== ============================== ==============================
Check                           Route 9                        Route 10
=============================== ============================== ==============================
structure                       fail, 8 port nets              pass, 4 latches listed
crossings                       fail, 1 unlisted               pass
slack                           pass, +64.0 ps setup,          pass, +72.2 ps setup,
                                +12.9 ps hold                  +13.6 ps hold
equiv, rtl                      pass                           pass
clocks, electrical              pass                           pass
placement, grid, macros         pass                           pass
routing, lvs                    not run                        pass
power                           not run                        pass, 793.4 mW
ir                              not run                        pass, 1.31% VDD, 1.55% VSS
goals                           not run                        die 340,000 um² and 2.125:1
                                                               pass; the bench's two goals
                                                               need a whole run
=============================== ============================== ==============================

The IR check counted each partition at 98.37 mW, the figure of the
partition's own whole run, and fed the rails at the 3,600 and 3,010 points
of the bump pads. The RTL check settled 160 of its 27,169 compare points by
random cycles rather than a proof, all of them product bits of the
distributor's norm multipliers.

The project's checks on route 10:

======== ====== ========================== ========== ================ ===========
Corner   Mode   Insertion                  Skew       Flat setup       Flat hold
======== ====== ========================== ========== ================ ===========
SS       func   526.6 to 570.9 ps          44.3 ps    +49.4 ps         +27.6 ps
FF       func   324.8 to 352.9 ps          28.2 ps    +278.8 ps        +8.9 ps
SS       shift  540.1 to 584.3 ps          44.3 ps    +4,742.9 ps      +27.6 ps
FF       shift  343.9 to 372.4 ps          28.4 ps    +4,849.3 ps      +8.9 ps
======== ====== ========================== ========== ================ ===========

The tree came out 30 ps later than on route 9 (the ring balance read a core
mean of 604 ps against 573), with less skew, so shift at SS keeps only
5.7 ps of the 590 ps limit, against 25 ps on route 9. The latest sink is a
flop of partition 3, 277.7 ps behind its ``clk`` pin, which the spine reaches
at 285 to 294 ps in func and 299 to 307 ps in shift. The tree settings
were not changed between the two routes. The hold ECO added 1,007 buffers.

``make check-scan`` shifted every chain of route 10 in exactly its length
(8,667 or 8,668 flops, chains 4 and 5 through two latches each). The spares
take 3.18% of the slice's cell area with every cell within 22.3 um of one,
SLVT is 5.1% of the slice and 3.3% flat, and the four-state run passes.
