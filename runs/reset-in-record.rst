Reset inside a token record
===========================

A one-line fault in the token buffer controller passed every test that CI
ran: in ``rtl/dre_token_ctrl.sv``, line 226, the reset branch's
``open <= 1'b0;`` removed, so that a core reset leaves ``open`` as it was.
This record gives the runs that show the missing test and the bench that
now catches the fault. The RTL is unchanged.

Why no test saw it
------------------

``open`` is set when a token's first data beat takes a slot and cleared by
its gate beat. Left set by a reset, it keeps the first token after the
reset from counting its slot, so the partition's count of held tokens is one
short from then on and lets a third token into the two slots. That corrupts
a result only when a reset comes after a token's first beats were taken and
more than two tokens of the same head follow it, checked. In the
testbench, ``core_reset`` resets in the middle of a record but then checks
two tokens a head (reset_tail), and ``resets_random`` sends more tokens
after its resets but checks only the short case, one token a head, after
the last.

The new bench
-------------

``tests/slice/dre_slice_reset_tb.sv``, run ``reset_in_record``: for each
head, 20 beats of the head's first workload token (key and query beats 0
to 9), a core reset of 80 ns, then the head's first four workload tokens
back to back, every result beat compared with the workload case. It reads
and drives only the slice's ports.

Runs on the RTL, 2026-12-29, built with ``tests/slice/run.sh`` or by hand
with the same Verilator command, and in the four-state simulator with
``make sim-reset-bench``:

=========================================== ================= ===========
Tree                                        Clock             Result
=========================================== ================= ===========
``rtl/`` (``LANES`` = 2)                    1.176 ns, 1.0 ns  BENCH PASS
``build/lanes4/rtl`` (``LANES`` = 4)        1.176 ns, 1.0 ns  BENCH PASS
revision B's copy, with its cases           1.176 ns          BENCH PASS
revision B's copy at the grade, its cases   1.0 ns            BENCH PASS
``rtl/``, four-state simulator              1.176 ns          BENCH PASS
=========================================== ================= ===========

At ``LANES`` = 2 the run ends at core cycle 69,510 and takes about 2 s.
Revision B's copy run against revision A's cases fails on the first token,
as its rounding change should.

Runs on faulty copies, 2026-12-29. Each copy is ``rtl/`` and ``sim/`` copied
to a scratch folder with line 226 of ``dre_token_ctrl.sv`` edited by
``sed``:

=================================================== ===========================================
Copy                                                Result
=================================================== ===========================================
the fault as reported, every partition, Verilator   BENCH FAIL: 10 errors, the first at core
                                                    cycle 1,574, head 0 record 0 index 1
the same, four-state simulator                      BENCH FAIL: the skid buffer's overflow
                                                    assertion fires and 11 beats stay unsent
the same at ``LANES`` = 4, Verilator                BENCH FAIL: head 0 record 0 index 2
the reset kept except in the partition of one head  BENCH FAIL in all eight copies, each on its
and half (``if (!(head == H && half == F))``), one  own head's record 1: heads 0 to 3 at core
copy for each of the eight partitions               cycles 5,670, 22,950, 40,242 and 57,533
                                                    (half 0, index 1) and one cycle later
                                                    (half 1, index 17)
=================================================== ===========================================

Sign-off's function checks
--------------------------

Every configuration of both levels now gives the bench as an extra bench.
``make check-sources`` (sign-off with ``--only
lock,design,bench,coverage,mutants`` on partition and slice, side by side
on 4 threads each, 16 min) passed, with the run's logs under the coverage
and mutant checks at both levels:

========= =================== ============================ ==========================
Level     Coverage            Mutants, all                 Mutants, control
========= =================== ============================ ==========================
partition 99.6% lines,        29 of 30                     18 of 20
          99.2% branches
slice     99.8% lines,        28 of 30                     18 of 20
          99.6% branches
========= =================== ============================ ==========================

The same checks then ran on the other eight configurations, three at a
time on 4 threads each (``signoff run -j 4 signoff/NAME.toml --only
lock,design,bench,coverage,mutants``, 8 to 18 min each). All ended
``SIGNOFF PARTIAL`` with the five checks passed and the bench's logs under
coverage and mutants:

=================== ==================== ============== ================
Configuration       Lines, branches      Mutants, all   Mutants, control
=================== ==================== ============== ================
partition_1ghz      99.6%, 99.2%         29 of 30       18 of 20
slice_1ghz          99.8%, 99.6%         28 of 30       18 of 20
partition_lanes4    100%, 99.6%          28 of 30       18 of 20
slice_lanes4        100%, 99.8%          27 of 30       19 of 20
partition_revb      99.6%, 99.2%         29 of 30       18 of 20
slice_revb          99.8%, 99.6%         28 of 30       18 of 20
partition_revb_1ghz 99.6%, 99.2%         29 of 30       18 of 20
slice_revb_1ghz     99.8%, 99.6%         28 of 30       18 of 20
=================== ==================== ============== ================

In none of the ten draws is ``reset_in_record`` the run that caught a
mutant, so no drawn mutant was caught by it alone. The four-lane slice
catches 27 of 30 where the run record "Function of the four-lane
derivative" gave 26: in this draw one mutant was proved equivalent and one
set aside, and both were redrawn; the survivors were not compared one by one
with that record's. The draws and their survivors at 850 MHz are those
listed in the verification plan, Mutants; the fault above is not in either
draw. The slice's bench check
notes that the design's own runs took 42 s against sign-off's 40 s
guideline; the reset bench is not among them, since sign-off's bench check
runs only the design's runs, and it adds about 2 s to coverage and mutants.
