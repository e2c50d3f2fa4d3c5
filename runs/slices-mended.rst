Slices laid out again for the mended collector and ring
=======================================================

Two faults of the slice top were mended after release 1.2, and the flat
timing load was corrected. This record covers the new layouts of the five
slices (both revisions at 850 MHz and at the 1.0 GHz grade, and the four-lane
derivative), the runs that decided their settings, and the project's checks
of the final layouts. The partitions are unchanged: both revisions at both
speeds rebuilt to release 1.2's DEF files byte for byte (``make
check-release-defs``), and the derivative's partition is the one of its first
pass. Figures are at SS for setup and the clock tree and at FF for hold,
unless a line says otherwise.

The faults
----------

A head's merge node drove one ``col_ready`` for both of the head's
partitions from the counts of both receive FIFOs. At four lanes the
partition that ended an unload first started the next one at once, its first
words waited in its FIFO for the current record, and that FIFO's count held
the shared ready low, so the twin never sent the record's last word. The new
bench run ``collector_unloads`` failed so on the old RTL at four lanes, at
850 MHz and at 1.0 ns::

   collector_unloads: ERROR at core cycle 39794 ...: head 2 has 1 of 3 records after 18432 cycles, 4095 beats of the next one, last res_index 4094, first missing 4095

At two lanes the run passed on the old RTL, and no variant tried (0 to 15
idle cycles before each sequence, a second sequence behind the first, a
1.0 ns clock) hung: the partitions of a head start their passes 0 or 5
cycles apart there whatever the timing, so the fault stays latent. Each
partition now has a ``col_ready`` of its own.

The ring domain's status copy was cleared throughout a ring reset and stayed
0 until the first transfer after it, which lands about the sixth ring edge
after the release, while the node handles a packet from the fifth. The new
run ``ring_reset_status`` failed so on the old RTL at both ``LANES`` values::

   ring_reset_status: ERROR ...: idle TOKENS0: register 10 taken at edge 5 after the reset gives 0000, expected 0001 under mask ffff
   ring_reset_status: ERROR ...: busy PART_STATUS0: register 08 taken at edge 5 after the reset gives 0000, expected 0001 under mask ff01

Only the core reset now holds the status handshake, so the copy stays live
through a ring reset. Both runs pass on the mended RTL at 2 and 4 lanes, at
850 MHz and 1.0 ns, and in revision B's copy; every earlier run passes as
before. Sign-off allows twelve runs in a design's bench, so each slice
configuration gives the two runs as an extra bench.

The flat timing load read the slice's constraints before the parasitics,
and timed the macros inside the partitions without their 10% derate. It now
reads the constraints and parasitics twice, as the hand-off's timing does,
and derates both macros. Reading twice moved no clock arrival (576.4 ps at
the last merge node's ``count[2]`` on the 850 MHz layout either way).

850 MHz (slice-route-12 and -13)
--------------------------------

The first layout of the mended RTL (slice-route-12) met setup (+25.3 ps on
the ECO's timer) but its tree missed the limit::

   clocks: slow  func  core_clk  70356 sinks  insertion 553.8 to 612.2 ps  skew  58.4 ps  FAIL
   clocks: slow  func  ring_clk    202 sinks  insertion 598.4 to 613.6 ps  skew  15.2 ps  FAIL

The release's RTL, laid out by the same flow on this machine in a clone of
cbd4585 (taken to routing and stopped), gave the tree builder's latencies
of 303.9 to 599.4 ps in 18 levels against 345.2 to 633.3 ps in 20. The
difference was the core clock mux: the placer had put it 30 um west of the
clock pins' centre, where the builder added a BUFx12f on its 200 um feed,
while in the release's layout it stood 6 um from the centre with no feed
buffer. The grade already fixed both muxes at the middle of the spine; the
same placement now runs for every slice (slice-route-13), and the tree came
back to the release's figures.

1.0 GHz grade (slice-1ghz-route-12 and -13)
-------------------------------------------

The first layout missed setup by 10.8 ps in sign-off's timing (two
endpoints, ``res_ready`` to the last merge node's ``count``) and by 1.8 ps
flat. The ECO's hold repair in shift had put four hold buffers (31 ps at FF,
61 ps at SS) in front of ``count[2]``, whose hold then kept 47 ps in func
and 49 ps in shift, and setup ended at -12.4 ps after the ECO's second setup
repair. The ECO now takes back, at each setup endpoint that still misses,
the hold buffers in front of its pin while their delay stays within the
smaller hold slack of the two modes less the 10 ps margin and 3 ps
(``ECO_HOLD_TRIM``, the grade only)::

   eco: 3 setup endpoints that miss have hold buffers in front
   eco: u_collector.g_node[3].u_node.u_buffer.count[2]$_SDFF_PP0_/D hold 47.2 ps, 4 of 4 hold buffers taken back (31.0 ps)
   eco: u_collector.g_node[3].u_node.u_buffer.count[1]$_SDFF_PP0_/D hold 48.6 ps, 4 of 6 hold buffers taken back (30.4 ps)
   eco: u_collector.tokens[19]$_SDFFE_PP0P_/D hold 58.2 ps, 2 of 2 hold buffers taken back (19.8 ps)

The ECO then ended at +0.5 ps on its own timer, and flat timing passed with
+10.9 ps at SS and +7.8 ps of hold at FF (``res_ready`` to ``count[2]``).

Four-lane derivative (lanes4-slice-route-8 to -11)
--------------------------------------------------

The derivative's flat tree missed the limit in all three layouts of the
mended RTL, against 479.8 to 568.5 ps on the first pass's RTL:

====================== ======================= ======================= ===========
Layout                 func                    shift                   skew
====================== ======================= ======================= ===========
route 8, muxes free    519.4 to 595.3 ps       527.2 to 615.7 ps       75.9 ps
route 9, muxes fixed   536.3 to 593.3 ps       538.3 to 595.3 ps       57.0 ps
route 10, and BUFx24   537.4 to 604.6 ps       537.8 to 605.0 ps       67.2 ps
root, BUFx12f trunk
====================== ======================= ======================= ===========

Route 9 needed the muxes to step off a tap cell, where the first fixed place
stopped detailed placement (DPL-0033). The partitions' clock pins arrive at
336 to 346 ps in route 9, against 321 to 336 ps in the 850 MHz slice, and
their latest registers set the maximum. Route 11 is route 9 built again from
the committed settings, with the same tree. ``make checks-lanes4`` on it
passed every check but the clock tree: flat setup +48.0 ps at SS and hold
+10.3 ps at FF in both modes, spares 3.45% (every cell within 22.2 um), SLVT
8.4% at the slice, every chain, the four-state run and both floorplans. The
tree stays open in ``signoff/pending`` with its best figure.

Project checks
--------------

``make checks`` and ``make checks-revb`` on the 850 MHz build, and ``make
checks-1ghz`` and ``make checks-revb-1ghz`` on the grade's, passed: flat
timing in both modes at SS and FF with the corrected load, the clock trees,
spares, SLVT, every scan chain and the four-state run. ``make
base-layers-speed`` and ``base-layers-speed-1ghz`` found no shape that
differs below M1 between revision A and revision B in the partition or in
the new slice.

=========================== ================ ================ ================ ================
Figure                      850 MHz, A       850 MHz, B       1.0 GHz, A       1.0 GHz, B
=========================== ================ ================ ================ ================
flat setup at SS, func      +49.1 ps         +49.1 ps         +10.9 ps         +11.5 ps
flat hold at FF             +8.9 ps          +8.9 ps          +7.8 ps          +7.8 ps
flat tree, func             518.5-576.3 ps   the same         502.3-566.9 ps   502.4-566.9 ps
flat tree, shift            522.9-580.7 ps   the same         504.9-569.5 ps   505.0-569.5 ps
slice spares                3.08%, 20.8 um   --               3.22%, 20.5 um   --
slice SLVT                  3.3%             --               8.7%             --
=========================== ================ ================ ================ ================

Whole sign-off runs
-------------------

Each run had ``--record``, at ``-j 11`` to ``-j 14`` beside layout and check
runs, so its time is longer than on an idle machine.

* partition-signoff-3 (850 MHz partition): SIGNOFF PASS, 28 passed, with
  release 1.2's figures (+54.5 ps, +8.6 ps, 98.4 mW, mutants 29/30 and
  18/20). An earlier attempt failed the design check, because the design
  description then listed 13 bench runs, one over sign-off's twelve.
* slice-signoff-4 (850 MHz slice): SIGNOFF PASS, 29 passed, 5,634 s. Setup
  +56.3 ps, hold +12.2 ps, port skew 20.5 ps, IR 1.31% VDD and 1.55% VSS,
  793.2 mW, DRC on 680 of 3,400 windows, mutants 28/30 and 18/20::

     PASS  mutants      2 of 2 items passed, 1387 s
     PASS  ir           2 of 2 items passed, 2698 s
     PASS  drc          3 of 3 items passed, 5624 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* partition-1ghz-signoff-2 (the grade's partition): SIGNOFF PASS, 28
  passed, with release 1.2's figures (+43.9 ps, +9.8 ps, 107.1 mW, IR
  0.25%, mutants 29/30 and 18/20).
* slice-1ghz-signoff-3 (the grade's slice): SIGNOFF PASS slice_1ghz. Setup +7.0 ps, hold
  +12.4 ps, port skew 12.7 ps, IR 1.43% VDD and 1.69% VSS, 865.1 mW, mutants
  28/30 and 18/20::

     SIGNOFF PASS slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* partition-revb-signoff-3 (revision B's partition at 850 MHz, release
  1.2's DEF file, with the mended slice RTL in its bench): SIGNOFF PASS, 29
  passed, 1,631 s at ``-j 14`` beside the hand-off build, with release 1.2's
  figures (+25.7 ps, +8.6 ps, 98.4 mW, IR 0.22%, mutants 29/30 and 18/20,
  frozen 7 of 7)::

     PASS  frozen       7 of 7 items passed, 261 s
     PASS  mutants      2 of 2 items passed, 1386 s
     PASS  ir           2 of 2 items passed, 1621 s
     SIGNOFF PASS partition_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

* slice-revb-signoff-2 (slice-route-13 streamed with revision B's
  partition): SIGNOFF PASS, 30 passed, 5,471 s at ``-j 14``. Setup +56.3 ps,
  hold +12.2 ps, port skew 20.5 ps, IR 1.31% VDD and 1.55% VSS, 793.2 mW, DRC
  on 680 of 3,400 windows, mutants 28/30 and 18/20, the frozen check against
  revision A passed, levels on partition-revb-signoff-3::

     PASS  frozen       2 of 2 items passed, 81 s
     PASS  mutants      2 of 2 items passed, 1275 s
     PASS  drc          3 of 3 items passed, 5460 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF PASS slice_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

* partition-revb-1ghz-signoff-2 (the grade's revision B partition, release
  1.2's DEF file): SIGNOFF PASS, 29 passed, 1,735 s at ``-j 14``, with
  release 1.2's figures (+44.8 ps, +0.8 ps, 107.1 mW, IR 0.25%, mutants
  29/30 and 18/20, frozen 7 of 7).
* slice-revb-1ghz-signoff-2 (slice-1ghz-route-13 streamed with the grade's
  revision B partition): SIGNOFF PASS, 30 passed, 5,815 s at ``-j 14``
  (the project's source checks ran beside it for 22 minutes). Setup +7.0
  ps, hold +12.4 ps, port skew 12.7 ps, IR 1.43% VDD and 1.69% VSS, 865.1
  mW, DRC on 680 of 3,400 windows, mutants 28/30 and 18/20, frozen 2 of 2,
  levels on partition-revb-1ghz-signoff-2::

     PASS  frozen       2 of 2 items passed, 99 s
     PASS  mutants      2 of 2 items passed, 1461 s
     PASS  drc          3 of 3 items passed, 5804 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF PASS slice_revb_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

* lanes4-partition-signoff-3 (the derivative's partition, rebuilt on this
  build by the first pass's scripts): SIGNOFF PASS, 27 passed, 1,564 s at
  ``-j 14``, with the first pass's figures (+68.2 ps, +10.0 ps, 103.2 mW,
  IR 0.22%, mutants 28/30 and 18/20).

* lanes4-slice-signoff-2 (lanes4-slice-route-11): SIGNOFF PASS
  slice_lanes4, 29 passed, 5,332 s at ``-j 15``. Setup +57.8 ps, hold
  +12.4 ps, port skew 20.1 ps, IR 1.22% VDD and 1.17% VSS, 832.4 mW, DRC on
  740 of 3,696 windows, mutants 27/30 and 19/20, levels on
  lanes4-partition-signoff-3. Sign-off's clocks check judges port skew
  and clock slew, not the 590 ps insertion limit; the project's flat check still fails it on this layout by 3.3 and
  5.3 ps (``signoff/pending``)::

     PASS  drc          3 of 3 items passed, 5322 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF PASS slice_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not run on this build: ``make signoff`` over the ten configurations (each
configuration's whole run is listed here instead).

The derivative's check of the first clock tree on placed parasitics
(``make check-clock-tree-cts-lanes4``) ran on lanes4-slice-route-11 and
fails at SS: core_clk 576.0 to 637.0 ps and ring_clk 576.8 to 594.3 ps in
func, scan_clk 625.2 to 686.1 ps in shift, against 590 ps; the fast corner
passes. The routed tree of the same layout reads up to 593.3 and 595.3 ps
(``signoff/pending``).
