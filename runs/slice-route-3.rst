Slice route 3: ring tree balance and hold in shift
==================================================

Sign-off's slack check on slice route 2 failed hold in mode shift on scan
hops from the ring domain into the core domain::

    fail hold/shift/SS: -0.27404 ns (at least 0), u_ring.u_status.dest_data[39]$_DFF_P_/QN to cfg_enable[5]$_DFF_P_/SI; 14 of 18398 endpoints miss

Cause
-----

The tree builder balances each clock alone. The ring tree came out at about
310 ps from the pin and the core tree at about 590 ps. In shift both run on
scan_clk, so every scan hop from a ring flop to a core flop is a short path
across some 280 ps of skew. The plan asks for the ring flops to be balanced
to the core leaves' latency for exactly this reason.

Fix
---

``flow/slice/balance_ring.tcl`` runs after the tree. It measures the mean
clock arrival of the scan flops of each clock at SS and puts buffers between
the ring clock mux and the ring tree until the two means meet, then takes
buffers out again if the legalised chain overshoots::

    ring balance: core 588.0 ps, ring 308.7 ps
    ring balance: 11 delay buffers, ring -3.2 ps from the core mean

A first try added 36 buffers and overshot by some 600 ps at sign-off,
because the tree builder had copied the ring clock mux and half the ring
tree hung on the copy, behind none of the delay. The slice's tree is now
built without copies of clock gates and muxes. Hold is then repaired in
shift as well as in func, after the tree.

Results
-------

Sign-off's slack and clocks checks on the routed slice (partitions by their
views):

============================== ================ ================
Figure                         Route 2 + ring   Route 3
                               delay, one mode
============================== ================ ================
Setup slack, func SS (ns)      +0.063           +0.063
Hold slack, func FF (ns)       +0.008           -0.004 (2 ends)
Hold slack, shift (ns)         -0.051 (150 ends) -0.004 (2 ends)
Clock skew (ps)                40               40
Port skew (ps)                 16               16
Hold buffers                   7,692            6,833
Cells (no fill or taps)        40,690           39,856
============================== ================ ================

The clocks check passes every item. Still open:

* Two distributor inputs (``u_distributor.in_beat[62]`` into the queue) miss
  hold at FF by 4.4 ps in both modes.
* In shift, ``core_rst_n`` to ``res_valid`` and ``tok_ready`` misses its
  output budget by 3.26 ns. The reset gates these outputs directly, and the
  shift constraints give the path 4 ns at each end of a 10 ns period. This
  needs a constraint or an RTL decision, not layout.
* The slice holds 39,856 cells against the ceiling of 24,000.
* The flat latency from the pin in shift is 612 ps at SS against the 590 ps
  limit. In func the core registers' mean arrival is 525 ps.
