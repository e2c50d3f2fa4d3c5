Verification plan
=================

The slice is verified against a bit-exact reference model. The model
follows :doc:`interface` and :doc:`arithmetic` and knows nothing of the RTL,
its timing or ``LANES``. A self-checking testbench, written from the same
documents, drives the slice with vectors that the model generates and
compares each result beat with the model's. Sign-off then repeats the
testbench on the netlists, measures coverage and mutants, proves
equivalence and checks the layout. Short scripts of the project cover the
targets that sign-off does not measure.

Reference model
---------------

The model in ``model/`` is written in Python with integer arithmetic. Its
floating-point part rounds the exact result of each add and multiply and
then flushes, and it matches the arithmetic rules bit for bit. The slice
model takes token-stream beats and returns result records and register
values. It applies the record rules and repairs, forms the sums and norms,
runs each pass with its pending correction, and handles loads, unloads and
the counters. Revision A truncates the error to BF16, and revision B's
rounding is an option.

The model has a separate check, run by ``make model-check``. It compares
the model with cases whose answers were worked out by hand: the rank-one
case of DR-1, zero and flushed keys, a zero query, FP32 specials, inverse
square roots against the exact value, a load and unload round trip, an
unload that applies a pending correction, and the record repairs. It prints
one line a case and a closing count, and exits with 1 on any failure. With
``--fault`` it perturbs one result, so that you can see the check fail.

Test vectors
------------

The vectors in ``tests/cases/`` are generated from the model by a script
that is committed beside them. Each case has a token stream, the expected
result beats, their lengths and the expected register values. Their
formats are described in the notes in that folder.

============ ===============================================================
Case         Contents
============ ===============================================================
workload     four heads with 20 tokens each, well-formed, heads in turn
rank_one     the known answer of DR-1 on head 0, one token on each other head
specials     zero and flushed keys, a zero query, Inf and NaN inputs,
             overflow, and a loaded state with subnormals, large values and
             NaN
state        loads, unloads with a pending correction, a load right after a
             token of its head, an unload beside tokens of other heads
records      malformed records of each kind mixed with good ones, and
             back-to-back tokens with the next-but-one record at full rate
reset_tail   two tokens on each head from S = 0
short        one token on each head
============ ===============================================================

Testbench runs
--------------

The testbench instantiates the slice as ``dut``, reads the vectors with
``$readmemh`` and selects its run with ``+test=NAME``. Each run has a
watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. All runs together
take under 40 seconds in Verilator, because sign-off repeats them many times
on netlists and mutants. The same testbench runs in the four-state simulator.
``make bench`` builds it once and runs all of them.

================ =================================================================
Run              Checks
================ =================================================================
workload         each result beat of the workload case against the model, the
                 order of records per head, ``res_last`` on the last beat to
                 leave, and the throughput figures. It also gives the activity
                 for power analysis.
numerics         the rank_one and specials cases (DR-1, DR-2)
state            the state case, with ``res_ready`` held low during a load
                 (DR-13, DR-14)
records          the records case, then ``MALFORMED`` and ``TOKENS`` read over
                 the ring (DR-10, DR-12)
backpressure     results stay exact with ``res_ready`` low and ``tok_valid``
                 gaps at random (R2-2)
ring             register reads and writes during traffic, a head disabled and
                 enabled again, hop counts, responses passed on, packets of the
                 wrong length and unmapped addresses
core_reset       a core reset of 80 ns in mid-pass and in mid-record, the rest
                 of the record discarded, a beat in the first cycle after the
                 reset, settings after the reset (DR-3, R2-3)
ring_reset       a ring reset of 80 ns ending at each byte of a packet, a packet
                 in the first cycle after it dropped, token traffic unharmed,
                 settings back at their reset values (DR-5)
crossing         each reset alone and both together, at 80 ns, started in each
                 cycle of a settings transfer and of a status read, then a
                 readback of all settings in both domains (DR-4)
resets_random    overlapping resets of random length at random times during
                 traffic, then the short case checked exactly
================ =================================================================

In each run the testbench also checks that no output is unknown after
reset, that ``res_valid`` and its payload hold until the beat is taken, and
that no beat is taken while its domain is in reset.

The benches run at the ``LANES`` value in the package. A run at the other
value, from a copy of the RTL, is future work.

Throughput figure
~~~~~~~~~~~~~~~~~

The workload run prints ``FIGURE cycles_per_token N`` and
``FIGURE lanes N``. The first is the worst head's mean interval, in core
cycles, between the first result beats of consecutive records, taken over
at least 16 tokens after a warm-up of two records and rounded to a whole
cycle. A mean averages out the occasional collision at the collector, while
a bubble in every pass still shows. The second is ``LANES`` as the package
sets it. The goal is ``cycles_per_token * lanes`` of at most 8,192.

Sign-off
--------

Each level has a sign-off configuration in ``signoff/``, and ``signoff run``
checks it. A level is signed off only when the run ends with
``SIGNOFF PASS``.

=============== ===========================================================
Group           What sign-off does
=============== ===========================================================
bench           all testbench runs on the RTL
gate-level      all runs on the synthesized and on the final netlist, from
                three random start states and from all ones
coverage        line, branch and toggle coverage over all runs together
mutants         single-bit faults in the RTL, which the runs must catch
equivalence     the netlists against the RTL
crossings       the crossings between the clock domains and the resets
timing          setup and hold in both modes at the slow and fast corners,
                with extracted parasitics and 5% OCV, port budgets, skew at
                the port registers, slew, capacitance and fanout
layout          placement, routing, antennas, power grid and static IR drop
decks           DRC and LVS
=============== ===========================================================

The partition is tested where it stands, inside the slice, with all copies
simulated. The project adds no copy or wrapper of these checks.

The equivalence checker also runs in CI on the last netlist of the partition
flow through global placement. The scan chains are stitched first, the
check holds ``scan_en`` at 0, and the scan outputs are taken off both sides.

Project scripts
---------------

================================= ============================================== ===============
Check                             What it does                                   State
================================= ============================================== ===============
four-state simulation             after reset, no control output of the slice    in progress
(``make sim-4state``)             is unknown
floorplan and scan                the placed partition and the flow settings     in progress
(``scripts/check_floorplan``)     against utilisation, keep-outs, pin edges,
                                  macro orientation, chains and routing layers
rounding incrementer              the incrementer and its tie cell are present   in progress
                                  in the synthesized partition
scan shift simulation             a pattern shifted through every chain of the   future work
                                  final netlist arrives intact
flat timing                       setup and hold across the partition boundary   future work
                                  on the flat layout, both corners
insertion delay and skew          from the slice clock pins to every flop and    future work
                                  macro pin, in both modes
spare cells                       spare share of cell area at each level, and    future work
                                  the distance from every cell to a spare
SLVT share                        SLVT cells as a share of all cells             future work
clock-path slew                   slew at every pin of the clock tree at each    future work
                                  corner and mode, if the constraints limit it
revision B timing                 a trial revision B on the routed database,     future work
                                  timed with the increment input switching
================================= ============================================== ===============

Until a check passes, its miss stands in ``signoff/pending`` with its figure
and reason. A check that cannot run counts as failed.

Continuous integration
----------------------

``make ci`` runs on each change that lands, and aims at 20 minutes:

* the model check
* sign-off's lock, design and bench checks at both levels, with the mutants
  once the testbench passes and coverage from RTL freeze on
* synthesis of both levels and the partition flow through global placement,
  failing on an unconstrained endpoint, a constraint that matches nothing,
  an illegal macro or an unconnected supply
* the equivalence check of that flow's last netlist
* sign-off's early checks at each level
* the floorplan and scan check

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
sign-off and the project scripts. It runs outside CI, and what it finds is
the next work.
