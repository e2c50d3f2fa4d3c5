Chip integration
================

ORCAS-DRE is one slice of the decode accelerator. It keeps the recurrent state
of four attention heads and returns one output vector for each token that it
receives. The chip places 96 copies of the slice in an array. Each copy is a
hard block of 850 x 400 um in ASAP7 that you connect to the token fabric, the
result fabric, the register ring, the clocks, the resets, the scan chains and
the bump array. The slice holds eight copies of one hardened partition, two for
each head, on either side of a horizontal spine. The behaviour at the ports is
defined in :doc:`interface`.

The design is signed off when one ``make signoff`` run, which rebuilds every
level from a clean checkout, gives SIGNOFF PASS at every level and the
project's checks pass. The slices were laid out again after release 1.2 for
two mends of the slice top, and ``make signoff`` at commit df813f5 signed
off the current layouts: both revisions at 850 MHz and at 1.0 GHz at both
levels, and the four-lane derivative, SIGNOFF PASS in all ten
configurations with every project check passing (the README's section
"Status" and the run record "make signoff at df813f5"). Releases 1.0 to 1.2
were signed off by their release runs on slice layouts that are now
superseded; their partitions are the current ones.
The known limits of the views stand in :doc:`release`.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from the routed
databases, revision A into ``build/handoff/A`` and revision B into
``build/handoff/B``, and those of the 1.0 GHz grade into
``build/handoff-1ghz/A`` and ``build/handoff-1ghz/B``. It reads the final partition and slice of each revision
from the layout build, and you can name other databases with
``HANDOFF_A_PARTITION``, ``HANDOFF_A_SLICE``, ``HANDOFF_B_PARTITION`` and
``HANDOFF_B_SLICE`` (a path without its extension). A revision whose
database, netlist, DEF or GDS is missing fails, and the other revision is
still built. Each revision folder contains the following files, a
``summary.txt`` of the figures and a ``SHA256SUMS`` of every file.

================================================ ===============================================
File                                             Contents
================================================ ===============================================
``gds/dre_slice.gds``                            the slice, with this revision's partition
                                                 layout merged into the eight partition places
``abstract/dre_partition.lef``                   abstract of the partition: outline, signal
                                                 pins on M5, supply pins on M6, blockages
``abstract/dre_partition_slow.lib``,             timing views of the partition at SS, TT and FF,
``_typical.lib``, ``_fast.lib``                  from its extracted layout
``netlist/dre_partition.v``,                     the final netlists. The slice instantiates
``netlist/dre_slice.v``                          ``dre_partition`` eight times
``spef/dre_partition_<corner>.spef``,            parasitics of each level for each corner
``spef/dre_slice_<corner>.spef``
``sdc/dre_slice_func.sdc``,                      constraints of each level and mode, as applied
``dre_slice_shift.sdc``, and the partition's     on the routed layout, with no file sourced
``reports/timing/<level>_<mode>_<corner>.rpt``   worst paths, slew, load and fanout violators
                                                 and clock skew
``reports/ir/<level>_<rail>.rpt`` and ``.png``   static IR drop of each rail and its map
``reports/spares/<level>.rpt``                   every spare cell, free or in use
``reports/spares/share_and_reach.rpt``           spare share of the cell area and the distance
                                                 from every cell to its nearest spare
================================================ ===============================================

The step checks what it writes. KLayout reads the merged GDS back and
compares its outline with the DEF, the partition cell with the partition's
own GDS and abstract, and counts the eight partitions. The router reads the
abstract and each Liberty view, finds every abstract pin in each view, and
links the slice netlist on them. Each SDC is read again on the netlists that
it was written from, and a warning fails the step.

To time the slice, link ``dre_slice.v`` with ``dre_partition.v``, read
``dre_slice_<corner>.spef`` for the slice and ``dre_partition_<corner>.spef``
with ``read_spef -path`` for each of the eight partition instances, and
read the slice SDC of the mode. This is how the reports in
``reports/timing`` are made. The port delays in the SDC are counted from a
named register clock pin (``-reference_pin``), which only the flat netlists
contain. Timing the slice on the partition's Liberty views is quicker, but
the views carry the partition's clock latency as a fixed figure, so use them
only for estimates.

The timing reports of the hand-off are for reading paths. The slacks that
count are sign-off's, in each configuration's ``report.json``, and the
hand-off's come out lower on port paths. In the grade's revision B
partition, for example, the hand-off's worst setup path is the output
``sts_word[3]`` at +26.2 ps, and sign-off gives that output +72.1 ps and
the partition's worst path, ``u_bank_ctrl.pipe_valid[7]`` into the key
reduction's product register, +44.8 ps. Two things make the difference:

* The reference register of the port budgets. Both pick the register
  nearest the mean clock arrival, but sign-off counts every register,
  those behind the clock gates included, and its mean at SS comes out near
  260 ps. The hand-off's timing session counts the 7,718 registers whose
  arrival it reads directly (231 ps), so its budgets start about 30 ps
  earlier. Release 1.2's hand-off also read the constraints before the
  parasitics, which moved its pick another 8 ps earlier. The hand-off now
  reads the constraints again once the parasitics are in (+33.6 ps for
  ``sts_word[3]``).
* The parasitics. Each extracts its own. On the register-to-register path
  above the hand-off's data arrive 8.4 ps later (+37.0 ps against
  +44.8 ps).

Take sign-off's figures for budgets and margins, and treat the hand-off's
port slacks as a lower bound.

Supplies and bumps
------------------

The supply pins are ``VDD`` and ``VSS`` on M9. The slice takes its power from
micro-bumps. Each rail has its own bump grid with a period of 50 um, and the
VSS grid is offset from the VDD grid by 25 um in x and in y. Each bump lands
on a pad of 16 um over the M9 straps. The outline is a whole multiple of
50 um in both directions, so every copy of the slice sits on the same bump
sites, 136 of each rail.

Timing is signed off at 0.63 V (SS, 100 C). The drop analysis uses the
typical corner at 0.7 V.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 2% on each rail, from the bumps to
every cell. The drops of the two levels add, so the budget is shared.

============ ========== ==========================================
Level        Share      Counted
============ ========== ==========================================
slice        1.7%       from the bumps to the partitions' M6 pins
partition    0.3%       from its M6 pins to each cell
============ ========== ==========================================

The drop in the package and in the bumps themselves is not part of the
budget. Each state macro is taken to draw 5 mW and each token-buffer macro
1.5 mW, or 46 mW for a partition and 368 mW for the slice.

The hand-off IR reports are estimates made this way. The partition's logic
switches at 10% of its inputs' clock rate at the typical corner, its macros
draw the figures above, and it is fed over the whole of its M6 supply pins.
At the slice, each partition draws what the partition analysis found, taken
at one node of its abstract, and the grid is fed only at the bump points in
``flow/slice/power_sources.toml``. A slice report gives the worst drop at a
partition and at a cell of the spine apart, with the 20 worst of each, and
its map shows the drop on M1 over the spine. On slice-route-13 and
partition-route-5 (run handoff-3) these estimates were 1.23% on VDD and
1.43% on VSS at the partitions of the slice, and 0.46% and 0.54% in the
partition, where sign-off read 1.31% and 1.55% at the slice and 0.22% and
0.21% in the partition. The
drop that signs off the design is the one of the sign-off command's IR
check.

Clocks
------

============= ============ =======================================================
Clock         Period       Use
============= ============ =======================================================
``core_clk``  1.176 ns     the streams and all processing
``ring_clk``  10 ns        the register ring
``scan_clk``  10 ns        scan shift, while ``scan_mode`` is 1
============= ============ =======================================================

The three clocks are asynchronous to each other, and you need not relate
their phases. Their pins are on the south edge. The insertion
delay from each clock pin to each flop and macro in the slice is at most
590 ps at SS, with at most 100 ps of skew. The plan allows 250 ps of it in the
partition and 300 ps in the spine, 550 ps in all.

The chip's clock spine balances all slices and the fabric to one latency.
Balance it to the mean clock arrival at the slice's port registers, since the
port budgets below are counted from that arrival. All 96 copies are the same
layout and have the same insertion delay. On slice-route-13, the layout
whose sign-off runs passed (slice-signoff-4 and slice-revb-signoff-2), the
flat insertion delay at SS is 518.5 to 576.3 ps in ``func`` and 522.9 to
580.7 ps in ``shift``.

``scan_mode`` is static. Hold it at 0 in normal operation. Set it to 1, with
``scan_en`` at 1, to shift the chains at 100 MHz on ``scan_clk``. In that mode
``scan_clk`` clocks both the core and the ring domains, and the resets are
held inactive.

Ports
-----

Pins are placed by interface, one edge for each.

============== ========================================================= ===========
Edge           Ports                                                     Clock
============== ========================================================= ===========
west           ``tok_valid``, ``tok_ready``, ``tok_data[127:0]``,        core_clk
               ``tok_head[1:0]``, ``tok_kind[2:0]``, ``tok_first``,
               ``tok_last``
east           ``res_valid``, ``res_ready``, ``res_data[127:0]``,        core_clk
               ``res_head[1:0]``, ``res_kind``, ``res_index[11:0]``,
               ``res_last``
south          ``ring_in_valid``, ``ring_in_data[7:0]``,                 ring_clk
               ``ring_out_valid``, ``ring_out_data[7:0]``
south          ``core_clk``, ``ring_clk``, ``scan_clk``                  --
south          ``core_rst_n``, ``ring_rst_n``                            async
south          ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,             scan_clk
               ``scan_out[7:0]``
============== ========================================================= ===========

Port budgets
~~~~~~~~~~~~

The budgets are the delays outside the slice, counted from the mean clock
arrival at the slice's port registers. Inputs are timed with a
``BUFx4_ASAP7_75t_L`` driver and outputs with a load of 5 fF. If your fabric
drives more weakly or loads more, give the figures so that the slice can be
timed with them.

====================================== ======= ========= =====================
Ports                                  Mode    Input     Output
====================================== ======= ========= =====================
``tok_`` (token stream)                func    590 ps    530 ps
``res_`` (result stream)               func    590 ps    530 ps
``ring_in_``, ``ring_out_``            func    4.0 ns    4.0 ns
``scan_in``, ``scan_out``              func    590 ps    530 ps
every port                             shift   4.0 ns    4.0 ns
====================================== ======= ========= =====================

The token fabric crosses the die, which leaves the slice 551 ps of the
1,176 ps period on its token inputs once the 35 ps of setup uncertainty is
taken. ``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously, and a
period of their own clock bounds their paths to the outputs that they hold
low.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. You may assert them at any
time, without reference to a clock, and you must hold each one low for at
least 80 ns. The slice releases them in step with their clocks.

============== =============================================================
Reset          Effect
============== =============================================================
core reset     Ends all passes, loads and unloads, clears the buffers, pending
               corrections and counters, and withdraws a presented result.
               The slice then clears the state of all heads to zero, which
               takes 256 core cycles, before ``tok_ready`` rises.
ring reset     Returns the ring settings to their reset values in both
               domains. The state, the passes and the counters continue.
============== =============================================================

No stream accepts a beat while the logic behind it is in reset. After a core
reset the slice discards token beats until one has ``tok_first`` set, so an
interrupted record needs no action beyond sending the next record with
``tok_first`` on its first beat. Section Resets of :doc:`interface` gives the
full rules.

Ring and scan connections
-------------------------

The ring is an 8-bit bus on ``ring_clk`` that runs through all 96 slices.
Connect ``ring_out_valid`` and ``ring_out_data`` of each slice to
``ring_in_valid`` and ``ring_in_data`` of the next, and close the chain at
the host. A byte spends one ring cycle in each slice, and a packet comes
round the whole chain in 96 ring cycles (960 ns) plus the packet's length.
The 4.0 ns budgets assume that each slice drives the next one directly. If
the wire between two slices needs repeaters, they must fit in the 4.0 ns of
the sending slice's output budget.

The host addresses a slice by hop count, the number of slices between the
host and the target. The hop count field has seven bits, which reaches all
96 slices. The packet format and the register map are in section Register
ring of :doc:`interface`.

The slice has eight scan chains. Chain ``i`` runs from ``scan_in[i]``
through the spine's share of the flops and the two chains of partition ``i``
to ``scan_out[i]``. You can join the chains of neighbouring slices, from
``scan_out[i]`` of one to ``scan_in[i]`` of the next, or bring each to the
tester. In ``shift`` every scan port has a budget of 4.0 ns on each side, so
a direct connection to the neighbouring slice meets it. The scan flops are
ASAP7 cells with only an inverted output, so a chain can invert the data
that it shifts. Take the expected values from a simulation of the netlist.

Host obligations
----------------

You must take results from the result stream whether or not you can send
tokens. The token stream is shared by the four heads, and a load or a token
can wait behind a pass that waits on ``res_ready``. A host that reads
results only after it has sent its tokens can therefore deadlock.

For full throughput, send each head's next token while its current pass
runs. A head then takes one token in ``8192/LANES`` core cycles (4,096 at
``LANES`` = 2), with all four heads running side by side.

What the views leave out
------------------------

* The state banks and token buffers are the kit's ``fakeram_256x128`` and
  ``fakeregfile_64x64``. The kit gives them a typical Liberty view only, and
  no layout, so they are empty cells in the GDS. The constraints derate them
  by 10% in place of 5%, and every timing figure of a path through a macro,
  at any corner, is an estimate. Chip-level DRC and LVS must treat them as
  black boxes.
* The kit's extraction rules hold one RC corner, so the three SPEF files of a
  level are the same extraction.
* The partition's Liberty views carry no power data, and the partition's
  clock latency in them is fixed at the figure of its own layout. Each view
  was written in a session of its own corner, without the clock pin's
  driving cell.
* There is no abstract or Liberty view of the whole slice. You integrate it
  from its GDS, netlists, SPEF and SDC.
* The IR figures rest on a fixed switching activity and on the macro budgets
  above, not on a simulated workload.

Revision B
----------

Revision B is a metal-only stepping of revision A. Both of its changes are
inside the partition and are built from revision A's spare cells. No cell
moves, the clock tree stays as it is, and no layer below M1 changes. The
outline, pins, bump sites, clock latency and port budgets are those of
revision A, so the same chip-level wiring serves both.

================================== ==============================================
Change                             What you see
================================== ==============================================
rounding of the scaled error       The BF16 rounding of the scaled error term
                                   on the path into the update lanes changes from
                                   truncation to round to nearest even. Output
                                   vectors and the state differ from revision A
                                   in their low bits. This change waits on the
                                   accuracy qualification.
exception flag                     Bit 3 of ``PART_STATUS`` (``exception``),
                                   which reads 0 in revision A, is set when a
                                   word that the partition writes back holds an
                                   Inf or a NaN, and stays set until a core reset.
================================== ==============================================

Take revision B's views from ``build/handoff/B``, whose figures come from its
own layout.

Speed grade of 1.0 GHz
----------------------

The 1.0 GHz grade is revision A closed with a core clock of 1.0 ns at SS,
0.63 V, 100 C. It has the same RTL, macros, outline, pin edges, port names,
port budgets, bump sites and supplies as the 850 MHz part, and its own
layouts, so its views are its own. ``make handoff`` builds them into
``build/handoff-1ghz/A`` with the same files as revision A at 850 MHz, and
``make handoff-A-1ghz`` builds them alone. The SDC files there carry the
1.0 ns period.

================================== ============================ ============================
Item                               850 MHz                      1.0 GHz
================================== ============================ ============================
``core_clk`` period                1.176 ns                     1.0 ns
slice's share of a token input     551 ps                       375 ps
slice's share of a result output   611 ps                       435 ps
flat insertion at SS, ``func``     519 to 576 ps                502 to 567 ps
flat insertion at SS, ``shift``    523 to 581 ps                505 to 570 ps
power of a partition               98.4 mW                      107.1 mW
power of the slice                 793.2 mW                     865.1 mW
static drop in the partition       0.22% VDD, 0.21% VSS         0.25% VDD, 0.24% VSS
static drop at the slice           1.31% VDD, 1.55% VSS         1.43% VDD, 1.69% VSS
================================== ============================ ============================

The port budgets are those of the 850 MHz part, counted from the mean clock
arrival at the port registers, so at 1.0 GHz the fabric keeps the same time
outside the slice and the slice takes 176 ps less inside it. The flat
figures come from ``make check-clock-tree`` on slice-route-13 and
slice-1ghz-route-13, the slices laid out for the mended collector and ring,
and the power and drop from their whole sign-off runs (partition-signoff-3,
slice-signoff-4, partition-1ghz-signoff-2 and slice-1ghz-signoff-3).

Four pins stand elsewhere on the south edge. ``scan_in[0]`` and
``scan_in[1]`` come up the channel between columns 0 and 1, and
``scan_in[6]`` and ``scan_in[7]`` the channel between columns 2 and 3,
beside the partitions that they feed. The other south pins stay in the
centre channel. The scan chains and their order are unchanged.

The slice's static drop at the grade's power keeps little of its 1.7% share
on VSS. If your package or bump model adds drop inside that share, the grid
needs the change that the plan names (wider M7 straps over the partitions
and more via cuts between M7 and M8).

Revision B of the 1.0 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade ships in both steppings. Its revision B takes the two changes of
revision B at 850 MHz, made by the same change scripts on the grade's routed
revision A partition with 16 and 5 spare gates, and follows the same rules:
no cell moves, the clock tree is frozen, and no layer below M1 changes at
either level. What you see at the ports is what revision B at 850 MHz shows:
the scaled error is rounded to nearest even, and bit 3 of ``PART_STATUS``
(``exception``) is the sticky flag of each partition, set when a written-back
word holds an Inf or a NaN and cleared by a core reset. The outline, pins,
bump sites, clock latency, port budgets and the 1.0 ns SDC files are those of
the grade's revision A, so the same chip-level wiring and timing serve both
steppings of the grade.

Take the grade's revision B views from ``build/handoff-1ghz/B``, which
``make handoff`` builds beside the others (``make handoff-B-1ghz`` alone),
with the same files as revision B at 850 MHz. Each revision B folder also
holds, under ``changes/``, the two change scripts with the patches of the
RTL, under ``reports/changes/`` the lines that each script printed on the
routed partition (the gates and spares that it used, and its own timing
report), and the equivalence of the routed partition with the patched RTL,
proved in two steps through the patched RTL's synthesis.

The rounding path into ``round_up`` keeps 358.5 ps of setup slack at SS
at the grade. The flag's clear, taken from ``rst_n`` inside the partition,
is the partition's worst hold path in revision B at the grade: +0.76 ps at
FF with ``rst_n``'s minimum input delay at 0 ps. In the flat slice, where
the slice's reset synchroniser drives ``rst_n``, every hold path keeps at
least 8.4 ps at FF (``make checks-revb-1ghz``).
