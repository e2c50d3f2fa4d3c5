Chip integration
================

ORCAS-DRE is one slice of the decode accelerator. It keeps the recurrent state
of four attention heads and returns one output vector for each token that it
receives. The chip places 96 copies of the slice in an array. Each copy is a
hard block of 800 x 450 um in ASAP7 that you connect to the token
fabric, the result fabric, the register ring, the clocks, the resets and the
bump array. The behaviour at the ports is defined in :doc:`interface`.

Views
-----

Both levels are built from the repository by ``make signoff``, which runs
synthesis, layout and sign-off from a clean checkout. The synthesized
netlists are placed under ``build/synth/`` and the layouts under
``build/layout/``, with the partition's abstract and Liberty views in
``build/layout/partition/views/``. Nothing that the flow builds is
committed.

========== ================================================================
View       Contents
========== ================================================================
GDS        the slice with its eight partitions and 96 macros merged
LEF        abstract of the slice: outline, pins, routing blockages on M1 to
           M7, supply pins on M9
Liberty    one file for each corner (SS, TT, FF)
netlist    the final Verilog netlist of the slice, with the partition kept as
           a separate block
SPEF       parasitics extracted from the routed slice and partitions
SDC        the constraints of the two modes, ``func`` and ``shift``
========== ================================================================

The two macros have typical Liberty views only, and their timing carries a
10% derate. Any timing figure that involves them is therefore an estimate.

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

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver, and outputs
with a load of 5 fF. If your fabric drives harder or loads more, give the
figures so that the slice can be timed with them.

Port budgets
~~~~~~~~~~~~

The budgets are the delays outside the slice, counted from the mean clock
arrival at the slice's port registers. The chip's clock spine balances all
slices and the fabric to one latency, which is why the budgets refer to the
mean arrival and not to the clock pin.

====================================== ======= ========= =====================
Ports                                  Mode    Input     Output
====================================== ======= ========= =====================
``tok_`` (token stream)                func    590 ps    530 ps
``res_`` (result stream)               func    590 ps    530 ps
``ring_in_``, ``ring_out_``            func    4.0 ns    4.0 ns
``scan_in``, ``scan_out``              shift   4.0 ns    4.0 ns
====================================== ======= ========= =====================

The token fabric crosses the die, so the inputs of the token stream leave the
slice only 586 ps of the 1,176 ps period. The ring and scan budgets assume
that ``ring_out_`` and ``scan_out`` drive the adjacent slice directly.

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
their phases. The insertion delay from each clock pin to each flop and
macro pin in the slice is at most 590 ps at SS (550 ps planned), with at
most 100 ps of skew. The slice's Liberty views give the latency as measured
on the layout. Balance your clock spine so that the fabric registers that
face a slice are clocked together with that slice's port registers, whose
clock arrives at the ``core_clk`` pin plus the slice's insertion delay. All
96 copies are the same layout and have the same insertion delay.

``scan_mode`` is static. Hold it at 0 in normal operation, and at 1 with
``scan_en`` at 1 to shift the chains at 100 MHz on ``scan_clk``.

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
               After it, the slice clears the state of all heads to zero, which
               takes 256 core cycles, before ``tok_ready`` rises.
ring reset     Returns the ring settings to their reset values in both
               domains. The state, the passes and the counters continue.
============== =============================================================

No stream accepts a beat while the logic behind it is in reset. After a core
reset the slice discards token beats until one has ``tok_first`` set. An
interrupted record therefore needs no action from the host beyond sending
the next record with ``tok_first`` on its first beat. Section Resets
of :doc:`interface` gives the full rules.

Register ring
-------------

The ring is an 8-bit bus on ``ring_clk`` that runs through all 96 slices.
Connect ``ring_out_valid`` and ``ring_out_data`` of each slice to
``ring_in_valid`` and ``ring_in_data`` of the next, and close the chain at
the host. A byte spends one ring cycle in each slice, and a packet comes
round the whole chain in 96 ring cycles (960 ns) plus the packet's length.

The host addresses a slice by hop count. A request whose hop count is the
number of slices between the host and the target is executed by the target,
which returns it as a response that the rest of the chain passes on
unchanged. The hop count field has seven bits, so it reaches all
96 slices. The packet format and the register map are in section
Register ring of :doc:`interface`.

Power
-----

The supply pins are ``VDD`` and ``VSS``, on M9. The slice takes its power
from micro-bumps. Each rail has a separate bump grid with a period of 50 um,
and the VSS grid is offset by 25 um in x and in y from the VDD grid. Each
bump lands on a pad of 16 um. Because the outline is a whole multiple of
50 um in both directions, all copies of the slice sit on the same bump
sites, with 144 bumps of each rail.

The slice is designed for a static IR drop of at most 2% on each rail,
measured from the bumps to each cell, with 1.7% in the slice grid and 0.3%
in each partition. The drop in the package and in the bumps themselves is
not part of that budget. For IR analysis, each state macro draws 5 mW and
each token-buffer macro 1.5 mW, or 368 mW for the 96 macros of the slice.

Host obligations
----------------

You must take results from the result stream whether or not you can send
tokens. The token stream is shared by the four heads, and a load or a token
can wait behind a pass that waits on ``res_ready``. A host that reads
results only after it has sent its tokens can therefore deadlock.

For full throughput, send each head's next token while its current pass
runs. A head then takes one token in ``8192/LANES`` core cycles, with all
four heads running side by side.

Open items
----------

* The outline of 800 x 450 um follows the first placement of the partition,
  and is fixed at RTL freeze from the measured cell area.
* ``LANES`` is 2, the value nearest the cell estimate at the first
  synthesis, and is fixed at RTL freeze.
* The insertion delay, the skew and the IR drop are not yet measured.
* The make target that writes the slice's own LEF, Liberty, SPEF and
  netlist for hand-off is not yet written.
* Revision B is a metal-only change of the partition. Its views replace
  revision A's, with the same pins, outline and clock latency.
