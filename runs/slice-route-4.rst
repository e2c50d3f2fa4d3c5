Slice routes 4 to 6: spine latency, the reset bound in shift and a hold ECO
=========================================================================

Slice route 3 left four misses at sign-off and in the project's flat clock
check::

    fail output_setup/shift/SS: -3.2592 ns (at least 0), core_rst_n to res_valid; 2 of 163 endpoints miss
    fail hold/func/FF: -0.004384 ns (at least 0), u_distributor.in_beat[62]$_DFF_P_/QN to u_distributor.u_queue.g_entry[1].entry[62]$_DFF_P_/D; 2 of 18378 endpoints miss

The partitions' ``clk`` pins arrived at 325 to 333 ps against the 300 ps
spine budget, and the flat insertion delay in shift was 612 ps against the
specification's 590 ps.

Reset bound in shift
--------------------

The shift constraints bounded ``core_rst_n`` by the core period (1176 ps),
while ``res_valid`` and ``tok_ready`` carry 4.0 ns of output delay in
shift. In shift the core domain runs on scan_clk, so the bound is now the
scan period. ``ring_rst_n`` was already bounded by 10 ns, and no other
exception in the file counts from the core clock.

Clock entry and trunk
---------------------

Traced from the pin, the core clock reached the clock mux at the spine
centre after 116 ps and scan_clk after 200 ps. The func constraints have no
clock on scan_clk, so its 224 um from the south pin was buffered as data
with a BUFx2, a BUFx3 and a BUFx4. These are now sized to BUFx12f after the
tree and kept, which brought the mux output in shift to 138 ps.

Behind the mux, the tree builder chose its own cells, since the tree's
arguments replace the buffer list of the settings. A try of several root
and trunk cells on the placed slice, by the placement estimate:

================================= ================= ==================
Tree cells                        Partition ``clk`` Spine registers
================================= ================= ==================
Builder's choice                  339 to 349 ps     385 to 581 ps
Buffer list of the settings       399 to 412 ps     428 to 653 ps
BUFx24 root, BUFx12f trunk        314 to 332 ps     371 to 552 ps
BUFx24 root, BUFx24 trunk         376 to 401 ps     470 to 640 ps
BUFx16f root, BUFx12f trunk       302 to 328 ps     378 to 560 ps
================================= ================= ==================

The slice is now built with a BUFx24 root and BUFx12f trunk cells.

Hold ECO
--------

The flow repairs hold on estimated wires, and two endpoints fell short
once the layout was extracted. ``flow/slice/eco_hold.tcl`` runs on the
routed slice as a flow variant of its own. It removes the fill, extracts
the layout once, repairs hold in shift and in func with the flow's 10 ps
margin, places the new buffers, routes the nets they touch and fills the
rows again. Extraction fails on a layout whose netlist has changed and
whose wires have not, so the repair of the second mode runs on the first
extraction.

The first try left the fill cells in place. With no room in the rows, the
repair made room by resizing 12,856 cells and removing 1,203 buffers, and
setup fell to -350 ps. The fill is now removed first.

Ring balance
------------

Route 5, on the partition of route 4, failed the flat check in shift by
1.6 ps. The partition's own tree came out at 247 to 270 ps by the tree
builder's estimate, against 179 to 246 ps in partition route 1, and the ring
chain ended 13.5 ps after the core mean by the estimate but some 30 ps
later once extracted::

    clocks: slow  shift scan_clk  70482 sinks  insertion 497.6 to 591.6 ps  skew  93.9 ps  FAIL
    clocks:   latest   u_ring.u_status.dest_data[90]$_DFF_P_/CLK

The ring's delay chain now stops at the core mean and never after it
(route 6).

Results
-------

Flat figures are from the project's clock check at SS, without derates.

=============================== ============ ============ ============ ============
Figure                          Route 3      Route 4      Route 5      Route 6
=============================== ============ ============ ============ ============
Partition                       route 2      route 3      route 4      route 4
Partition ``clk`` (ps)          325 to 333   n/a          291 to 314   n/a
Flat core_clk, func (ps)        n/a          466 to 512   498 to 575   500 to 573
Flat ring_clk, func (ps)        n/a          506 to 511   584 to 594   554 to 563
Flat scan_clk, shift (ps)       612          484 to 531   498 to 592   497 to 570
Skew in shift (ps)              n/a          46.9         93.9         72.4
ECO hold buffers                none         1,241        1,385        1,591
Worst hold after the ECO (ps)   -4.4         +12.6        +12.3        +12.3
Router violations               0            0            0            0
=============================== ============ ============ ============ ============

The ECO's own figures use its extraction, with both corners loaded. On
route 5, sign-off's slack check passed every item, the reset path in shift
and the hold at FF included. Route 6 went to the whole sign-off run.
