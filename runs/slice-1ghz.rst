Slice at 1.0 GHz: routes slice-1ghz-route-1 to -11
==================================================

The grade's slice is synthesized for 1,000 ps against the grade partition's
slow view and laid out by the 850 MHz scripts with the settings of
``flow/slice/grade_1ghz.mk`` (``make build-slice-1ghz``). Each route was
judged by ``signoff run --only`` with the grade's configuration and by the
project's flat timing and clock tree checks (``make check-flat-timing-1ghz
check-clock-tree-1ghz``).

Route 1: the 850 MHz settings at 1,000 ps
-----------------------------------------

On partition-1ghz-route-1, with no other change, sign-off missed by 21 ps on
four endpoints and flat timing by 32 ps::

   FAIL  slack        47 of 48 items passed
           fail setup/func/SS: -0.02067 ns (at least 0), scan_in[7] to g_part[7].u_part/scan_in[0]; 4 of 18388 endpoints miss, by 0.05286 ns in all
   flat: slow  func  setup worst slack    -31.9 ps  FAIL from res_ready to u_collector.g_node[3].u_node.u_buffer.count[2]$_SDFF_PP0_/D

The four endpoints were ``scan_in[6]`` and ``scan_in[7]`` into their
partitions, and ``res_ready`` into the collector. ``scan_in[7]`` leaves the
centre channel of the lower row at x = 426.6 um and reaches partition 7's pin
at about x = 740 um through eight BUFx12f repeaters (220 ps at SS). The
input delay of 590 ps and the partition's own setup leave that wire 215 ps.
``res_ready`` is the only stream input without a register at its pin: it
passes three repeaters and about 190 ps of logic before the collector's
registers and clock gate. The clock trees met their limits with room (494 to
541 ps in ``func`` and 498 to 545 ps in ``shift``, at SS).

Route 2: scan inputs beside their partitions, and setup in the ECO
------------------------------------------------------------------

``scan_in[0]``, ``scan_in[1]``, ``scan_in[6]`` and ``scan_in[7]`` now come up
the channels west and east of the centre (``SCAN_INPUTS_BESIDE_PARTITIONS``),
about 300 um from their partitions in place of about 530 um. The slice's ECO
stage repairs setup on the extracted layout before hold
(``ECO_SETUP_MARGIN``, 20 ps). It started at +5.4 ps and ended at +22.5 ps
after seven Vt swaps, and hold repair then added 969 buffers::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   figures: setup_slack_ns=0.020457 hold_slack_ns=0.012749 port_skew_ns=0.022637
   flat timing: PASS (slow func setup +22.4 ps, fast func hold +10.0 ps)
   clock_tree: PASS (509.4 to 563.1 ps in func, 519.7 to 573.4 ps in shift, at SS)

Route 3 was built on partition-1ghz-route-2 and not judged, since that
partition was replaced.

Route 4: the same settings on partition-1ghz-route-3
----------------------------------------------------

On the next partition, with the same settings, the ECO started at -47.9 ps
and its setup repair resized two cells and left -47.6 ps. The whole sign-off
run (slice-1ghz-signoff-1) failed its slack check on ten endpoints, all from
``res_ready``::

   FAIL  slack        47 of 48 items passed
           fail setup/func/SS: -0.045613 ns (at least 0), res_ready to u_collector.u_result_gate.u_icg/ENA; 10 of 18388 endpoints miss, by 0.1949 ns in all

The path leaves the pin at x = 850 um through three BUFx12f repeaters to an
OA22 and an OR2 at x = 633 um, where the collector's other inputs to the
result gate stand, and comes back 76 um to the clock gate at x = 710 um. The
clock gate is clocked at the root of its own subtree, about 215 ps before its
registers, so its enable has that much less time than a register's input.
Sizing alone could not mend it: every cell on the path was already the
largest SLVT cell of its kind.

Attempts on res_ready
---------------------

Route 5 kept 40 ps of setup in hand in the repairs before routing
(``SETUP_SLACK_MARGIN``) and let the ECO's setup repair move cells as well as
size and buffer them. Nothing moved: the ECO started at -51.5 ps and ended
at -42.1 ps on the same paths. The paths leave ``res_ready`` for registers
that stand where the rest of their logic is, and repair cannot move a
register 400 um.

Routes 6 to 8 kept the registers that take ``res_ready`` in an inclusive
placement region at the east end of the spine. The region also kept every
other cell of the spine out of it, so the spine's own logic crowded round
it:

================ ============================== ===================================
Route            Region                         Result
================ ============================== ===================================
slice-1ghz-      east 130 um, 505 cells (with   global route overflow 360 tracks,
route-6          the result registers and the   1,630 router violations
                 last node's whole buffer)
slice-1ghz-      east 130 um, 70 cells          2,387 router violations, all in
route-7                                         the 10 um east of partition 6
slice-1ghz-      east 210 um, 70 cells          placed -97 ps, after the tree
route-8                                         -398 ps, overflow 1,551 tracks
================ ============================== ===================================

Route 9 holds the same 70 cells (the token counters, ``res_valid``, the
result registers' clock gate and the last merge node's count and read index)
in two columns 8 to 14 um west of the result pins through global placement
(``flow/slice/placement.tcl``), and releases them before repair
(``flow/common/release.tcl``, which the partition uses for its port
registers), so that no other cell is kept out. The placer built their logic
beside them. The ECO then started at +21.0 ps, the first route on this
partition to meet setup before hold repair. Hold repair inserted 1,068
buffers, four of them on the input of the node's ``count[1]``, and after
routing them the path ended 10.8 ps short::

   FAIL  slack        47 of 48 items passed
           fail setup/func/SS: -0.010818 ns (at least 0), res_ready to u_collector.g_node[3].u_node.u_buffer.count[1]$_SDFF_PP0_/D; 1 of 18388 endpoints miss, by 0.01082 ns in all
   flat: slow  func  setup worst slack     -7.2 ps  FAIL from res_ready to u_collector.g_node[3].u_node.u_buffer.count[1]$_SDFF_PP0_/D

The ECO's hold repair now keeps the setup margin of its setup repair in
hand (``-setup_margin``), where the settings ask for a setup repair.

With the second setup repair in the ECO (route 9, its ECO run again), the
setup repair after hold repair mended the ``count[1]`` path (160 buffers,
40 cells resized), and sign-off's slack check and flat timing passed (+15.6
ps at SS). Two other checks failed::

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_ring_clock_mux.u_mux/A2 0.3412 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
   clocks: slow  shift scan_clk  70595 sinks  insertion 573.9 to 625.4 ps  skew  51.5 ps  FAIL

The token counters feed the ring's status word, and the placer had drawn
the ring after them: the ring's registers from a mean x of 450 um to 665 um
and its clock mux from 462 um to 591 um. The scan clock's buffer at the
south pins then drove both clock muxes over 330 um of wire. The repairs
before routing with 40 ps in hand had also rebuilt the logic behind
``res_ready`` so that the port drove a gate directly.

Route 10 dropped the 40 ps margin, which route 5 had shown not to help, and
held the two clock muxes at the middle of the spine through global
placement. Slack, electrical and flat timing passed (+8.1 ps at SS), and the
clock tree missed by 0.7 ps in shift::

   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   clocks: slow  shift scan_clk  70598 sinks  insertion 531.2 to 590.7 ps  skew  59.5 ps  FAIL

Repair had moved the ring's clock mux 200 um east again once it was
released, so route 11 fixes both muxes in place for the whole flow.

Route 11: the clock muxes fixed in place
----------------------------------------

With both clock muxes fixed at the middle of the spine for the whole flow,
the ECO started at -7.3 ps, its first setup repair reached -2.4 ps, hold
repair added 1,266 buffers, and its second setup repair and the routing of
the 3,000-odd touched nets left +2.2 ps on its own timer. The checks then
passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   figures: setup_slack_ns=0.004605 hold_slack_ns=0.012841 port_skew_ns=0.025643
   flat: slow  func  setup worst slack     17.8 ps  ok   from res_ready to u_collector.g_node[3].u_node.u_buffer.count[2]$_SDFF_PP0_/D
   flat: fast  shift hold  worst slack      8.3 ps  ok   from tok_data[100] to u_distributor.in_beat[100]$_DFF_P_/D
   clocks: slow  func  core_clk  70396 sinks  insertion 504.6 to 558.7 ps  skew  54.1 ps  ok
   clocks: slow  shift scan_clk  70598 sinks  insertion 492.8 to 557.5 ps  skew  64.7 ps  ok

The whole run with ``--record`` (slice-1ghz-signoff-2, 48 minutes at ``-j
12``, after the partition's own run had ended) passed every check::

   PASS  ir           2 of 2 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make checks-1ghz`` passed on the same build: flat timing, the clock trees,
spares (3.13%, every cell within 20.8 um), SLVT (11.0% at the slice), scan
shift through all ten chains and the four-state run.

============================ ================ ================ =================
Figure                       Route 1          Route 4          Route 11
============================ ================ ================ =================
sign-off setup at SS         -20.7 ps         -45.6 ps         +4.6 ps
sign-off hold                +12.6 ps         +13.0 ps         +12.8 ps
flat setup at SS             -31.9 ps         not run          +17.8 ps
insertion at SS, func        494 to 541 ps    --               505 to 559 ps
insertion at SS, shift       498 to 545 ps    --               493 to 558 ps
port skew                    17.4 ps          --               25.6 ps
routed cells                 --               --               41,463
============================ ================ ================ =================

The setup slack on the partitions' views is thin, and flat timing, which
reads both levels' own netlists, keeps 17.8 ps. Both stand on paths from
``res_ready``.
