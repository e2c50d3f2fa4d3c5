Slice routes 4 to 8: spine latency, the reset bound in shift and a hold ECO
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

Resynthesis and the scan clock entry
------------------------------------

Route 6 was still built from a slice netlist synthesized before the RTL
cleared the reset synchronisers asynchronously, so the slice was
synthesized again (25,554 cells) and built anew (route 7). Its flat check
failed in shift at 610 ps, 50 ps later than func. The trace showed why::

    input92/Y                  BUFx12f_ASAP7_75t_L   23.9
    rebuffer3927/Y             BUFx3_ASAP7_75t_L     61.2
    rebuffer3928/Y             BUFx4_ASAP7_75t_L    125.7
    u_core_clock_mux.u_mux/Y   AO22x1_ASAP7_75t_L   187.4

Repairs after the tree had buffered the entry path again, and placement
had sized the core clock mux down from the RTL's AO22x2. After the ring
balance, the entry path and both muxes are now set back and kept as built
(route 8).

Scan hop into the ring
----------------------

In shift, the ECO of route 8 found the scan hop from a core flop into
``u_ring.u_node.out_valid`` (SI) 120 ps short of hold and padded it. In
func the same hop falls under the 1176 ps bound on paths between the core
and ring clocks, and it then misses that bound::

    u_ring.u_node.out_valid$_DFF_P_/SI  required 1158.83  actual 1513.68  slack -354.85

Only this endpoint misses. A lockup latch on each hop between the core and
ring trees, as the plan gives for scan, would take the padding out of the
func path. It is not built yet, and the miss stands in the pending list.

Results
-------

Flat figures are from the project's clock check at SS, without derates.

============================ ========== ========== ========== ========== ==========
Figure                       Route 3    Route 4    Route 5    Route 6    Route 8
============================ ========== ========== ========== ========== ==========
Partition                    route 2    route 3    route 4    route 4    route 4
Partition ``clk`` (ps)       325-333    n/a        291-314    n/a        n/a
Flat core_clk, func (ps)     n/a        466-512    498-575    500-573    503-555
Flat ring_clk, func (ps)     n/a        506-511    584-594    554-563    546-557
Flat scan_clk, shift (ps)    612        484-531    498-592    497-570    499-585
Skew in shift (ps)           n/a        46.9       93.9       72.4       85.5
ECO hold buffers             none       1,241      1,385      1,591      1,350
Worst hold after ECO (ps)    -4.4       +12.6      +12.3      +12.3      +13.6
Router violations            0          0          0          0          0
============================ ========== ========== ========== ========== ==========

The ECO's own figures use its extraction, with both corners loaded. On
route 5, sign-off's slack check passed every item, the reset path in shift
and the hold at FF included. Route 8 went to the whole sign-off run, and
the fast corner passed the flat check in both modes (312 to 362 ps).

Whole sign-off of route 8
-------------------------

The slice's first whole run, fed at the bump points, passed placement,
routing, LVS, electrical, clocks, constraints and crossings. It failed
these, each now in the pending list:

* slack: ``scan_in[5]`` to ``u_ring.u_node.out_valid`` (SI), -0.390 ns at
  SS in func. This is the scan path that the ECO padded for hold in shift.
* equiv and rtl: the eight partitions' ``scan_in[0]`` pins, which the
  slice's chains drive, differ from the synthesized netlist and the RTL.
* ir: 4.67% on VDD and 5.03% on VSS against 1.7%, worst at partitions 2
  and 7. The slice grid above the partitions was not traced yet.
* levels: the partition's run ended FAIL.
