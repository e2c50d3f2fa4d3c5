First run of the project's own checks
=====================================

``make checks`` ran the six checks that the sign-off command does not cover
on the routed partition and on the slice routed on its views. Each check read
the flow's final netlist, DEF and SPEF of each level, copied aside for the run
so that the layout could go on. The flat timing and the clock tree were timed
in the router's timer, one session for each corner and mode, with each level's
single extraction at both corners, because the kit has one set of RC rules.
The whole run took 21 minutes, 16 of them in Verilator's build of the flat
slice for the scan simulation.

Figures
-------

============================= ========================== =========== ======
Check                         Figure                     Limit       Result
============================= ========================== =========== ======
flat timing, setup, SS func   +55.6 ps                   0 or more   pass
flat timing, hold, SS func    +16.8 ps                   0 or more   pass
flat timing, setup, FF func   +285.1 ps                  0 or more   pass
flat timing, hold, FF func    -9.5 ps                    0 or more   fail
flat timing, hold, SS shift   +9.5 ps                    0 or more   pass
flat timing, hold, FF shift   -22.1 ps                   0 or more   fail
insertion, core_clk, SS func  498.1 to 574.7 ps          590 ps      pass
skew, core_clk, SS func       76.7 ps                    100 ps      pass
insertion, ring_clk, SS func  584.0 to 593.8 ps          590 ps      fail
skew, ring_clk, SS func       9.8 ps                     100 ps      pass
insertion, scan_clk, SS shift 497.6 to 591.5 ps          590 ps      fail
skew, scan_clk, SS shift      93.9 ps                    100 ps      pass
insertion and skew at FF      at most 373.7 and 64.5     590, 100 ps pass
spare share, partition        2.70% (1,372 cells)        2% or more  pass
spare share, slice            2.91% (1,764 cells)        2% or more  pass
farthest cell from a spare    19.7 um, 20.8 um           30 um       pass
SLVT share, partition         2.8% of 34,041 cells       25%         pass
SLVT share, slice             4.6% of 42,649 cells       25%         pass
SLVT share, slice flat        3.0% of 314,977 cells      25%         pass
scan chains, partition        2 chains, 3,797 and 3,798  DEF length  pass
scan chains, slice            8 chains, 8,668 or 8,669   DEF length  pass
four-state after reset        every control output known no X        pass
============================= ========================== =========== ======

The setup figures in mode shift are above 5 ns and are left out. The clock
figures are the rising arrival at every register and macro clock pin, with
the clock gates left out and without the OCV derate, so that they measure the
tree alone. Flat, the slice has 70,482 such pins.

Each scan chain shifted a random pattern with scan_mode and scan_en held at 1.
Every chain's output repeated its input after as many cycles as the DEF has
flops on the chain, inverted where the chain has an odd number of QN outputs
and inverters.

What failed
-----------

The worst hold path at FF is an input port path at the west edge::

    flat: fast  func  hold  worst slack     -9.5 ps  FAIL from tok_data[72] to u_distributor.in_beat[72]$_DFF_P_/D
    flat: fast  shift hold  worst slack    -22.1 ps  FAIL from tok_data[72] to u_distributor.in_beat[72]$_DFF_P_/D

The path lies in the spine and does not cross the partition boundary. The
first run of the script, on the slice before its last route, found its worst
hold path across the boundary instead, from ``g_part[0].u_part`` output
``col_data[100]`` into the collector, at -9.1 ps at FF.

The clock insertion delay passes 590 ps by a few picoseconds at SS. The ring
tree is delayed to meet the core tree's mean latency, so its latest register
(``u_ring.u_status.dest_data[90]``) reaches 593.8 ps in func, and the same
register sets the latest scan_clk arrival of 591.5 ps in shift. On the slice
before its last route, scan_clk reached 634.2 ps in shift, with the core
tree at 553.5 ps in func.

Fault demonstrations
--------------------

Each check was run once on a bad input, and each demonstration stays as a
make target that passes only when its check reads the layout, applies the
fault and fails.

============================== ============================================ ==========================================
Target                         Fault                                        Result
============================== ============================================ ==========================================
``check-flat-timing-demo``     300 fF on the net into the worst setup       setup -1433.1 ps, FAIL
                               endpoint, SS func
``check-clock-tree-demo``      300 fF on the leaf net of one core register  core_clk skew 381.1 ps, FAIL
``check-spares-demo``          every spare cluster of even index dropped    1.34% and 35.4 um in the partition, FAIL
``check-slvt-demo``            every buffer and inverter read as SLVT       29.8% in the partition, FAIL
``check-scan-demo``            one scan input tied low in the middle of     partition chain 1 broken, FAIL
                               partition chain 1
============================== ============================================ ==========================================

Not checked
-----------

The constraints set no ``set_max_transition -clock_path``, so there is no
clock-path slew limit to measure. The macros have typical Liberty only, so
the flat timing and clock figures that rest on macro pins are estimates.
