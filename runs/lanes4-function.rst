Function of the four-lane derivative
====================================

The four-lane derivative is the frozen RTL of revision A with the package's
``LANES`` set to 4, read from ``build/lanes4/rtl``. Every file of that tree
matches ``rtl/`` except ``dre_pkg.sv``, which gives ``localparam int LANES = 4``.
These runs check its sources only. The testbench and the RTL were not changed
and no netlist was simulated.

The first sign-off of the sources left the slice's mutants check short of its
bar, with 25 of 30 caught against at least 85%. Four of the survivors could be
killed by a test input, so the cases in ``tests/cases`` were given new rows.
The design and the mutant draw stay as they were.

Testbench and model
-------------------

``make bench-lanes4`` passed all eleven runs on the new cases in 17 s of wall
time, build included. The workload printed the expected figures::

   workload: head 0 mean interval 2048 cycles over 17 tokens
   FIGURE cycles_per_token 2048
   FIGURE lanes 4

Every head measured 2048 cycles, so ``cycles_per_token * lanes`` is 8192
and meets the goal of at most 8192 with no margin.

``make model-check`` passed 106 checks of 106, and
``python3 model/gen_cases.py --check`` found all ten cases in ``tests/cases``
equal to what the model writes. The model has no ``LANES`` and no timing, and
the testbench compares every result beat with the cases bit for bit, so every
build of the bench must give the model's results.

The same cases were run on every released build of the bench. Each run ended
``N passed, 0 failed``.

=========================================== ========= ======== ====================
Command                                     Runs      Time (s) Workload figures
=========================================== ========= ======== ====================
``make bench`` (two lanes, 850 MHz)         11 of 11  20.4     4096 cycles, 2 lanes
``make bench-lanes4``                       11 of 11  16.6     2048 cycles, 4 lanes
``PERIOD_NS=1.0 tb/run.sh`` (1.0 GHz)       11 of 11  17.7     4096 cycles, 2 lanes
``make bench-revb``                         12 of 12  50.4     4096 cycles, 2 lanes
=========================================== ========= ======== ====================

The 1.0 GHz build ran in ``build/bench-1ghz``. ``make bench-revb`` patched a
new copy of the tree and wrote its cases again with
``gen_cases.py --revision B``, so that path reads the new rows too.

New test inputs
---------------

Each of the four survivors needs a value at an edge of one adder or
multiplier that no case reached at four lanes. The mutants are drawn per
instance, so slice 0 sits only in partition 1 and slice 98 only in
partition 7. The rows therefore go into every head and both halves.

============= ============================================= ================================
Mutant        Change                                        Input that kills it
============= ============================================= ================================
partition 9   ``b[14:7] == 8'hFF`` reads ``8'hDF`` in lane  a key of 2^96 in element 3, whose
              3's multiplier                                norm overflows so that every
                                                            error is zero, and a token after
                                                            it (0 x 2^96 turns to NaN)
partition 13  overflow after a rounding carry at exponent   a pair sum of 2^97 and -2^67 in
              223 in the key reduction's second pair        elements 2 and 3, which rounds
                                                            up to 2^97 with a carry
slice 0       sticky bit forced in the key reduction's      exact pair sums 2^k - 0.9375 x
              second pair (``shift > 8'd26`` inverted)      2^k, with a value whose
                                                            truncated error shows one ulp of
                                                            the key sum
slice 98      leading count 24 for 25 in lane 3's adder     -2^m (1 - 2^-24) in element 3
                                                            and a correction of exactly 2^m,
                                                            written back at the unload
============= ============================================= ================================

A first version appended one load, token and unload and two tokens a head to
the ``cancellation`` case. It caught all four, but the case then ran past
its limit of ``20 * PASS_CYCLES`` (40,960 cycles at four lanes) with
``results missing after 40960 cycles``. The cases now add one record in all.

* ``cancellation`` keeps its load, token and unload on each head. The key
  and query gain 2^-20 in elements 2 and 3, which leaves ``rho_k`` at
  1 - 2^-24 (``0x3f7fffff``) and the key sums of the cancellation rows as
  they were. Twelve rows in each half now hold elements 2 and 3 for
  partition 13, slice 0 and slice 98 instead of elements 0 and 1. They are
  taken only from rows whose cancellation depth another row of the same half
  repeats, so every half still reaches every depth that it reached before
  (22 or 23 of the depths 1 to 23).
* ``specials`` gets one token on head 2 between its first random token and
  the token with Inf in its values. Its key holds 2^96 in element 3. The
  generator checks that the next output stays finite on every row but the
  two Inf rows.

The generator checks each edge as well. The pair 2^97 and -2^67 must round
to 2^97, every value of the sticky rows must change its error with one ulp of
the key sum, and the lane 3 rows must unload exactly 2^(m - 24).

The check's own mutant builds of the earlier runs, run by hand with
``+test=numerics`` on the new cases, passed with no mutant and failed with
each of the four. The first errors were these::

   partition 9:  head 2 record 2 index 0: data 7fc000007fc000007fc000007fc00000, expected bd9bc60cbdd64ca8bd7802f63d625d43
   partition 13: head 0 record 0 index 13: data 3d0000003c8000003c000000ff800000, expected 3d0000003c8000003c0000006c000000
   slice 0:      head 0 record 0 index 29: data 3d0000023c8000023c0000026c000000, expected 3d0000003c8000003c0000006c000000
   slice 98:     head 3 record 1 index 3968: data 000000003e8000003e80000048800000, expected 328000003e8000003e80000048800000

Time in the numerics run
------------------------

The ``numerics`` run sends each case in turn and gives each its own limit,
within a watchdog of ``70 * PASS_CYCLES`` for the whole run. The figures are
core cycles. The cycles of one case are the cycle at which the run finished,
less the same figure for a copy of the cases in which that case was empty.

================================ ============ ============ ==============
Figure                           LANES = 2    LANES = 4    Limit at 4
================================ ============ ============ ==============
numerics run, before             103,622      85,197       143,360
numerics run, after              103,835      85,410       143,360
``cancellation``, after          37,169       35,129       40,960
``specials``, after              34,159       23,920       61,440
================================ ============ ============ ==============

At two lanes every limit is twice the figure at four. The 1.0 GHz build
finished the run at core cycle 104,088, against 103,878 before.

Sign-off of the sources
-----------------------

Each configuration was run on its own at ``-j 4``::

   signoff run -j 4 signoff/slice_lanes4.toml --only lock,design,bench,coverage,mutants --out build/signoff/func-slice_lanes4
   signoff run -j 4 signoff/partition_lanes4.toml --only lock,design,bench,coverage,mutants --out build/signoff/func-partition_lanes4

The slice configuration now reads as it stands, because
``flow/slice/power_sources_lanes4.toml`` exists. Both runs ended
``SIGNOFF PARTIAL`` with lock, design, bench, coverage and mutants passed, the
slice in 12 min 37 s and the partition in 5 min 6 s::

   PASS  mutants      2 of 2 items passed, 754 s
           all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The earlier slice figures came from a copy of the configuration without the
include of the feed points.

=========================== ==================== ====================
Figure (LANES = 4)          Before               After
=========================== ==================== ====================
partition, all              26 of 30             28 of 30 (93.3%)
partition, control          18 of 20             18 of 20 (90%)
slice, all                  25 of 30 (fails)     26 of 30 (86.7%)
slice, control              18 of 20             19 of 20 (95%)
partition lines, branches   100%, 99.6%          100%, 99.6% (248/249)
slice lines, branches       100%, 99.6%          100%, 99.6% (516/518)
=========================== ==================== ====================

The two-lane partition and slice were run the same way into
``build/signoff/func-partition`` and ``build/signoff/func-slice``, to show
that the released configurations still pass with the new cases.

=========================== ==================== ====================
Figure (LANES = 2)          Before               After
=========================== ==================== ====================
partition, all              29 of 30             29 of 30 (96.7%)
partition, control          18 of 20             18 of 20 (90%)
slice, all                  27 of 30             27 of 30 (90%)
slice, control              18 of 20             18 of 20 (90%)
partition lines, branches   99.6%, 99.2%         99.6%, 99.2%
slice lines, branches       99.8%, 99.4%         99.8%, 99.4%
=========================== ==================== ====================

Both ended ``SIGNOFF PARTIAL`` with lock, design, bench, coverage and
mutants passed, the partition in 4 min 43 s and the slice in 12 min 57 s.
Their figures are those of the last two-lane record.

Survivors that remain
---------------------

The draw depends on the RTL as it is read, and the four-lane tree has lanes
2 and 3 and a second pair adder in each reduction. Each survivor was read in
the check's ``mutated.v``. No input in ``tests/cases`` can reach these.

============= ============================================== ==================================
Mutant        Change                                         Why it survives
============= ============================================== ==================================
partition 15  the write of ``step_last[4]`` lost in the      At ``LANES`` = 4 every group is the
              query reduction                                last, and the check starts every
                                                             register at ones
partition 18  reset of ``step_valid[3]`` lost in the query   One stray word after a reset that
              reduction                                      meets a word in flight, argued to
                                                             reach no port at ``LANES`` = 2
partition 95  kinds 6 and 7 never taken                      The distributor never sends them
partition 103 reset of ``error_taken`` lost                  Argued equivalent, as at
                                                             ``LANES`` = 2
slice 22      clock of the ring reset synchroniser inverted  Timing left free, as at
                                                             ``LANES`` = 2
slice 23      ``dest_take`` inverted                         The ring resets no longer end over
                                                             a pass start
slice 24      bit 13 of the ring reply inverted              As at ``LANES`` = 2
slice 27      payload bit 18 of the key product's NaN        Equivalent, because the next adder
                                                             returns the canonical NaN
slice 95      ``!rst_n`` lost from a skid buffer's clock     As at ``LANES`` = 2
              gate
============= ============================================== ==================================

Partition 15 shows only when the register starts at zero, and the check
starts every register at ones, which is the value that ``step_last`` always
holds at ``LANES`` = 4. Partition 18 depends on when a core reset falls,
which no case sets. Partition 103 needs a reset shorter than the
specification allows, and partition 95 needs a beat kind that the slice never
sends. Slice 23 is a question of timing in the ``ring_reset`` run, whose
leads of 385 cycles plus 3 a pass are constants of the locked testbench set
for ``LANES`` = 2. At ``LANES`` = 4 a pass reaches its first output sooner,
so the same leads most likely end each reset before the next pass starts.
This was read from the testbench and was not measured.

What was not checked
--------------------

Gate-level simulation, equivalence and every check after synthesis were not
run. The equivalence of partition 18 and 103 and of slice 22, 24, 27 and 95
was argued and not proved. The case table in the README of ``tests/cases``
still gives the old counts of ``specials`` (9,027 beats in and 8,736 out,
now 9,076 and 8,768) and does not yet describe the new rows of either case.
