Mutants, second pass
====================

Sign-off's mutants check ran at both levels on the frozen RTL with the
testbench as it stood (partition-mutants-1, slice-mutants-1). Both levels
passed their bars, but 11 mutants lived::

   survivor 17 (all): rtl/dre_reduction.sv:50: 'step_valid[i] <= 1'b0' stuck at 0, in the logic of u_query_reduction.step_valid
   survivor 95 (control): rtl/dre_token_ctrl.sv:209: bit 0 of a constant inverted in 'BC_UNLOAD: go = !queue_full;', in the logic of u_token_ctrl.go
   survivor 104 (control): rtl/dre_token_ctrl.sv:365: u_output.g_entry[0].u_gate.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_token_ctrl.error_taken
   survivor 18 (all): rtl/dre_token_ram.sv:13: ...clk inverted at pin rclk of g_part[5].u_part.g_buffer[2].u_buffer.u_ram
   survivor 22 (all): rtl/dre_reset_sync.sv:20: ...clk inverted at pin CLK of u_ring_core_reset.stages[0]
   survivor 23 (all): rtl/dre_handshake.sv:67: u_ring.u_settings.dest_take inverted
   survivor 24 (all): rtl/dre_ring_node.sv:117: u_ring.u_node.reply[13] inverted (Yosys's $dff, pin Q, bit 13 of 16)
   survivor 91 (control): rtl/dre_fp32_add.sv:106: bit 3 of the value after 'leading = 5'(27 - i);' inverted ..., in the logic of g_part[4].u_part.u_error_scale.u_add.leading (Yosys's $mux, pin A, bit 3 of 4)
   survivor 95 (control): rtl/dre_clock_gate.sv:14: '!rst_n' stuck at 0 in 'enable || !rst_n', in the logic of g_part[6].u_part.u_token_ctrl.g_skid[9].u_gate.open
   survivor 107 (control): rtl/dre_token_ctrl.sv:206: the case match for 'BC_VALUE: go = can_allocate && !error_write;' stuck at 0, in the logic of g_part[1].u_part.u_token_ctrl.go
   survivor 109 (control): rtl/dre_error_scale.sv:221: 'step == OUTPUT_READY' stuck at 1, in the logic of g_part[7].u_part.u_error_scale.output_words

The first three are the partition's, the rest the slice's.

Cause
-----

Each survivor was read in the netlist that the check writes with its
mutants (``mutants/mutated.v``), because a report line names the source
line but not always the gate that changes. Three of them turned out to be
narrower than their lines suggest:

* 91 changes the low four bits of the adder's leading-zero count at the
  bit-7 position of its priority chain, so it acts only when the sum has no
  bit above bit 6. That needs an error term ``v - ρk·(S·k)`` that cancels by
  20 bits or more, and no case had one.
* 95 at the partition inverts the constant of the ``default`` branch, so a
  beat of kind 6 or 7 is never taken. The distributor never sends these
  kinds, so no input at the slice's ports reaches it.
* 107 lets a value beat go in the cycle in which a correction holds the
  value buffer's write port. A copy of the RTL that printed every such
  meeting showed none in the workload, state, records and backpressure
  runs: a token's refill always followed the release of the token before it
  at the same point of the running pass.

23 shows only in the few core cycles after a ring reset ends, before the
ring sends the settings again, and only to a pass that starts in those
cycles. The others are equivalent at the slice's ports, or change only
timing that the specification leaves free (22). The reasons are in the
verification plan, Mutants.

Fix
---

Three runs gained a directed part. No run was added, so the bench keeps
eleven runs.

* ``numerics`` ends with the generated case cancellation: on each head a
  load, a token and an unload whose error terms cancel to every depth from
  1 to 23 bits, with a few exact and a few far apart (mutant 91).
* ``backpressure`` sends the workload again after a core reset, each head's
  next token 11 cycles later (modulo 256, the period of the correction
  writes) after its previous output starts. The printing copy showed at
  least one meeting of a value beat and a correction in each of the eight
  partitions (mutant 107).
* ``ring_reset`` runs head 1's 20 tokens back to back, disables the head in
  each pass and resets the ring so that the reset ends near the next pass
  start, 3 cycles earlier each time. Every pass must follow the one before
  it as closely as the first two did (mutant 23).

Each part was run on the RTL, where it passes in Verilator and in the
four-state simulator, and on a scratch copy of the RTL with its mutant put
in by hand, where it fails::

   numerics: ERROR ... head 2 record 0 index 0: data 3f6affff3f9b00ffbf85ffff3f62ffff, expected 3f6affff3f9b00ffbf85ffff3f630000
   backpressure: ERROR ... head 0 record 11 index 21: data 3d28113a3b615ec83e640ad03da621ed, expected 3cbd58b63cf054...
   ring_reset: ERROR ... ring reset 409 cycles before the next output was due: head 1 started its pass 5 cycles late

Mutant 18 was put by hand into a copy at ``LANES`` = 4, where the workload
run fails, and into one at ``LANES`` = 2, where all eleven runs pass.

Results
-------

The draw was the same in both runs, since it depends only on the RTL.

========================= ===================== =====================
Figure                    before (-mutants-1)   after (-mutants-2)
========================= ===================== =====================
partition, all            29 of 30              29 of 30
partition, control        18 of 20              18 of 20
slice, all                26 of 30              27 of 30
slice, control            16 of 20              18 of 20
partition lines, branches not measured          99.6%, 99.2%
slice lines, branches     not measured          99.8%, 99.4%
bench, all runs on RTL    not measured          21.5 s (partition),
                                                23.1 s (slice)
========================= ===================== =====================

In slice-mutants-2 the three new parts caught their mutants::

   23,all,caught,test=ring_reset,rtl/dre_handshake.sv:67: u_ring.u_settings.dest_take inverted
   91,control,caught,test=numerics,"rtl/dre_fp32_add.sv:106: bit 3 of the value after 'leading = 5'(27 - i);' ...
   107,control,caught,test=backpressure,"rtl/dre_token_ctrl.sv:206: the case match for 'BC_VALUE: ...' stuck at 0, ...

The -mutants-1 runs measured mutants alone. In the -mutants-2 runs the
bench and coverage checks ran too, and every run passed at both levels.

What was not checked
--------------------

The equivalence of mutants 17, 104, 24, 95 (slice) and 109, and the
unreachability of 95 (partition), were argued from the RTL and not proved.
Mutant 18 is caught only at ``LANES`` = 4, which sign-off does not run.
Mutant 22 survives. The ring reset leads of the ring_reset part were placed
for ``LANES`` = 2. At ``LANES`` = 4 the part passes (``make bench-lanes4``),
but whether its resets still end over a pass start was not checked. The
longer runs were not run on the netlists here, which only a gate-level
sign-off run does.
