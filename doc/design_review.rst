Design review
=============

The design review worked concrete cases through the plan and recomputed its
budgets. Each finding below is given with the case that failed. The plan was
corrected for all findings except DR-16, whose reason is given. Rows R2-1 to
R2-3 are cases found after the plan was corrected, settled in the same way.
Rows R3-1 to R3-8 come from the review of the reshaped floorplan (a partition
of 199.92 x 176.04 um and a slice of 850 x 400 um), which got only the
requirements and the changed plan. Rows R4-1 to R4-14 come from the review of
the 1.0 GHz grade's budgets, which got only the requirements, the grade's
limits and the changed plan, and worked release 1.0's worst paths, the
boundary split, the spine's port skew, the trees and the slice drop at the
grade's power through it.

Rows DR-23 to DR-27 come from the review of the four-lane derivative, which
got only the requirements and the whole plan, and followed ordinary
operation, limits and mode changes, and the budgets, through the derivative's
section.

A finding marked open is not yet covered by a run that passes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Resolution
     - Covered by
   * - DR-1
     - serious
     - With S = 0, k = q = e1 and v = 1, an output of S(t-1)q̂ gave 0 on rows
       where the delta rule gives 1, because it lacked the token's own
       correction.
     - The distributor forms γ = ρq(k·q), and the output is ρq·b + γ·e(t),
       which equals S(t)q̂(t).
     - bench run numerics, bench run workload, ``make model-check``
   * - DR-2
     - serious
     - A zero key gave ρk = Inf and ρk·a = NaN, and the next pass turned the
       whole head into NaN.
     - ρ is 0 when the flushed sum of squares is 0, so a zero key leaves S
       unchanged and a zero query gives a zero output.
     - bench run numerics, ``make model-check``
   * - DR-3
     - serious
     - A core reset in mid-pass kept the banks but lost the pending
       correction, leaving a torn state that the host could not detect.
     - After a core reset the partitions clear the whole state before
       ``tok_ready`` rises, and each head restarts from S = 0.
     - bench run core_reset
   * - R3-1
     - medium
     - The spine's 300 ps was not derived for the longer spine. The slice clock
       pin is about 200 um from the central mux and the mux about 335 um from
       each partition's ``clk``. On M6 and M7 with repeaters that is about
       287 ps, and with the default clock-wire resistance about 504 ps, which
       with the partition's 250 ps would exceed 590 ps.
     - The spine tree is built with the clock wire resistance of M5 and BUFx24
       and BUFx12f trunk cells, and its latency is measured on the flat layout
       rather than taken from the budget.
     - ``make check-clock-tree`` on slice-route-9: 491 to 565 ps at SS in
       both modes against 590 ps
   * - R3-2
     - medium
     - The IR shares were stated on 0.63 V in one section and on 0.7 V in
       another, so a slice built to 11.9 mV with a partition at 1.9 mV would
       exceed 2% of 0.63 V.
     - The plan states both shares once, on the nominal 0.7 V that the static
       analysis uses: 11.9 mV for the slice and 2.1 mV for the partition.
     - sign-off ir at both levels (partition-route-5: 0.22% and 0.21%;
       slice-route-9: 1.32% and 1.55% by the project's layer analysis)
   * - R3-3
     - medium
     - The die height was sized to exactly 52% from the previous route, and
       the plan's own rule of five hold buffers on each macro input would add
       more area than routing added.
     - No change. Utilisation is measured on the routed database, hold
       buffers included, and the outline goal bounds the die at 34,000 to
       35,400 um².
     - sign-off on partition-route-5: 52.0% routed, 35,194 um², 1,658 hold
       buffers
   * - R3-4
     - medium
     - The spares were sized as 2% of the placed cell area, which is 1.88% of
       the routed area.
     - The flow places 2.2% after repair, and the share is measured on the
       final database.
     - ``make check-spares`` and the floorplan check on partition-route-5:
       2.83% routed, 2.81% free after revision B
   * - R3-5
     - low
     - Partition origins centred in the slice at 10.16, 430.00 and 639.92 um
       leave the partitions' M5 pins off the slice's 0.048 um track grid.
     - The slice's partition placement snaps every origin to 0.048 um.
     - the slice's routed runs from slice-route-9, with no router violation
   * - R3-6
     - low
     - The power section still counted the bump sites of the 800 x 450 um
       outline, so the current for each bump was 28% low on the rail with
       fewer feeds.
     - The plan counts 136 VDD and 112 VSS feed pads and 5.2 mA for each VSS
       bump.
     - sign-off ir on the slice, fed at the bump points
   * - R3-7
     - low
     - The port registers at the two ends were placed about 740 um apart in
       the plan, against about 840 um in the new outline.
     - The plan gives 840 um and 425 um from the mux to each group.
     - sign-off clocks (port registers within 59 ps of their mean) on
       slice-route-9
   * - R3-8
     - low
     - On a 38 um grid the farthest cell is 38 um from a spare by Manhattan
       distance, so the 30 um rule depends on the measure.
     - The plan names the straight-line distance between centres, which the
       project's spare check measures.
     - ``make check-spares``: farthest cell 17.6 um (partition)
   * - DR-4
     - serious
     - A reset of one domain after an odd number of ring writes left the
       toggle parity wrong. The core then took a stale word or wrote 0 to
       address 0.
     - The toggles of each crossing are held while either domain is in reset,
       and all settings and the status are sent again afterwards.
     - bench run crossing
   * - DR-5
     - serious
     - A ring reset that ended inside a packet made the node decode a data
       byte as a header, and all later slices lost framing.
     - Packets are separated by an idle cycle. A node leaving reset drops
       input until it sees ``ring_in_valid`` low, and forwards nothing during
       reset.
     - bench run ring_reset
   * - DR-6
     - serious
     - Flops behind a clock gate that resets closed saw no edge during the
       synchronous reset, kept X, and a stale valid bit wrote a stale word.
     - The clock-gate wrapper holds the gate open while its domain is in
       reset.
     - ``make sim-4state``, sign-off's gate-level runs from random and
       all-ones starts
   * - DR-7
     - serious
     - With VDD and VSS alternating on one 50 um bump grid, each bump carried
       about 10 mA from the macros alone and the drop was 2.3% against a
       1.5% share.
     - Each rail has a separate 50 um grid, offset by 25 um, with 16 um pads.
       The budget is 1.7% in the slice and 0.3% in a partition.
     - sign-off's IR check: the partition drops 0.22% on VDD and 0.21% on
       VSS (partition-route-5), and the slice 1.31% and 1.55% with the
       partitions drawing their own run's power (slice-signoff-2)
   * - DR-8
     - minor
     - At ``LANES`` = 4 one key macro was read twice in a cycle at a pass
       boundary, costing 3 cycles a pass (8,204 > 8,192).
     - All three buffer reads for a word issue with its bank read, and k(t)
       and q(t) reach the reductions through flops.
     - bench run workload (cycles per token), RTL assertion of one read per
       token-buffer macro per cycle
   * - DR-9
     - minor
     - Clearing a correction by setting e = 0 multiplied 0 by a stale key
       slot, and a slot of all ones (a BF16 NaN) turned the state into NaN.
     - With no correction pending, the lanes write each word back as read.
     - sign-off's gate-level runs of every bench run from all-ones and three
       random starts, on the synthesized and final partition netlists (run
       partition-route-5)
   * - DR-10
     - minor
     - A refill released at the last issue overwrote v, β and ρk, which the
       error-and-scale unit reads 10 to 20 cycles after the last bank read.
     - Slots and scalars are released when the last row leaves the
       error-and-scale unit.
     - bench run records
   * - DR-11
     - minor
     - The word sums were ordered differently at ``LANES`` = 2 and 4, so the
       model could match only one build.
     - Both widths add (p0+p1)+(p2+p3) before a fixed accumulator
       interleave.
     - bench run workload against the model, the first synthesis record in
       ``runs/`` (cell counts at both ``LANES`` values)
   * - DR-12
     - minor
     - A 17th key beat wrapped onto word 0 of the slot in use, and a short
       record left a stale tail.
     - The distributor counts beats by kind, drops extras, fills short
       vectors with zeros and counts the record in ``MALFORMED``.
     - bench run records
   * - DR-13
     - minor
     - During a long unload of another head, one partition of a head ran a
       pass ahead of its twin and the head's records left out of order.
     - Each ``col_`` word carries a pass parity bit, and the collector takes
       a head's words only of its current record, holding a partition that
       runs ahead by its own ``col_ready``.
     - bench run state
   * - DR-14
     - minor
     - A load overtook a buffered token, and a host that read results only
       after sending tokens deadlocked behind ``res_ready``.
     - A load waits for all earlier tokens of its head. The host must take
       results independently of the token stream.
     - bench run state
   * - DR-15
     - minor
     - A 180 x 160 um partition with about 3,600 um² of cells is 55%
       utilised, not 52%.
     - The plan gave the partition 180 x 170 um and the slice about
       760 x 380 um. The outline follows the measured cell area and is fixed
       at RTL freeze.
     - the floorplan check (``make floorplan-check``, ``scripts/``) on the
       placed partition
   * - DR-16
     - minor
     - A cell ceiling of twice the estimate lets synthesis grow to three
       times it unnoticed.
     - None. The estimates are rough and synthesis settings alone move the
       count by half, so the limit is a ceiling. ``LANES`` is set to come
       nearest 24,000 cells, and a count far from the estimate corrects the
       sizes in the specification.
     - the first synthesis record in ``runs/``
   * - DR-17
     - minor
     - Half the period on each side of the partition boundary left no room
       for 90 ps of skew between the levels and OCV, and failed flat by about
       105 ps.
     - The partition side gets about 150 ps and the spine side about 850 ps.
     - ``make check-flat-timing`` (run slice-route-11): every path across the
       boundary meets setup and hold at both corners in both modes, with
       +49.4 ps of setup at SS and +8.9 ps of hold at FF
   * - DR-18
     - minor
     - The ``tok_`` and ``res_`` port registers, about 740 um apart (840 um
       in the 850 x 400 um slice), must lie
       within 59 ps of their mean clock arrival, tighter than the skew limit.
     - The slice tree balances them as one group.
     - sign-off's clocks check at the slice: port registers within 10.2 ps
       of their mean (slice-signoff-2)
   * - DR-19
     - serious
     - Round to nearest even built from spares as a 15-bit ripple increment
       needs about 35 cells against 30.
     - Revision A keeps the FP32 error register and a BF16 rounding
       incrementer with its input tied low through a kept tie cell. Revision
       B builds only the round-up bit from about six spares.
     - ``make check-incrementer`` on the synthesized partition, the revision
       B script's gate count and equivalence result
   * - DR-20
     - minor
     - An outline that is not a multiple of the bump period puts slice copies
       at other offsets, where VSS bumps can land on VDD feed areas.
     - The outline is a whole multiple of 50 um in both directions.
     - sign-off goals on slice-route-10: 850 x 400 um, 340,000 um²; the
       slice's ir check in the same whole run (slice-signoff-2)
   * - DR-21
     - minor
     - In ``shift``, ``scan_clk`` reached the ring flops after about 150 ps
       and the core leaves after about 550 ps, a skew of 400 ps.
     - The ring flops are balanced to the latency of the core leaves.
     - ``make check-clock-tree`` in ``shift``: 59.1 ps of skew and at most
       576.7 ps of insertion at SS (run slice-route-11)
   * - DR-22
     - minor
     - Read as the largest interval, one collision at the collector gave
       4,097 x 2 = 8,194 > 8,192 cycles.
     - The figure is the worst head's mean interval over at least 16 tokens
       after warm-up, rounded to a whole cycle.
     - bench run workload
   * - R2-1
     - serious
     - The rounding incrementer is not timed in revision A, because its
       increment input is a constant, so revision B might not close.
     - The increment input is a register fed by the kept tie cell, so timing
       sees it switch, and its paths are bounded to 926 ps, which keeps
       250 ps for the spare gates and their wires. The layout drops the
       scaled error's low half, so revision B forms the round-up bit from
       the multiplier's product register into that register, and the gates
       sit in front of the register, not of the incrementer.
     - ``make check-incrementer``, the 926 ps bound in the partition's
       constraints, and revision B on the routed partition (run
       partition-revb-1): 916 ps of setup slack at SS through the 16 gates
       in the change script's own report, and 556.6 ps in sign-off's timing
       of the same layout (partition-revb-signoff-2), which counts the spare
       gates' delays in full; the incrementer's paths unchanged at 325 ps
       against the bound.
       The same gates in front of the incrementer, on a partition that kept
       the low half (run partition-revb-trial-1), delayed its input by 92 ps
       of the 250 ps
   * - R2-2
     - serious
     - The ready signals at the partition boundary are registered, so plain
       valid/ready would lose beats.
     - A partition takes every beat for its head that arrives up to five
       cycles after it lowers ``bc_ready``, and sends a ``col_`` word only
       when ``col_ready`` was high two cycles earlier. The collector and the
       skid FIFO are sized for it.
     - bench runs backpressure and workload, RTL assertions that no FIFO
       overflows
   * - R2-3
     - serious
     - After a core reset, the rest of an interrupted record was executed as
       a new record.
     - ``tok_first`` marks the first beat of each record, and the distributor
       discards beats until one carries it.
     - bench run core_reset
   * - R4-1
     - serious
     - At 1,000 ps, with the path delays of release 1.0, the lanes' adders and multipliers (+56 ps at 850 MHz), the flat slice (+49.4 ps) and the slice (+76.7 ps) lose the whole 176 ps, and the plan argued only the partition's port path.
     - The grade is synthesized for its own period, and the plan now gives each level's measured slack at the grade beside the 850 MHz figure, with the change that closed each miss.
     - whole runs partition-1ghz-signoff-1 (setup +43.9 ps) and slice-1ghz-signoff-2 (+4.6 ps, flat +17.8 ps)
   * - R4-2
     - serious
     - The 674 ps port delay leaves the partition 291 ps of the period, not the 150 ps of the split, because neither level's constraints hold back the 141 ps of skew and OCV between the levels.
     - The partition's constraints give it 291 ps, and its own skew and OCV are taken inside them. The plan now says that the split sets the partition's target and that flat timing judges every boundary path end to end, with both trees as built.
     - ``make check-flat-timing-1ghz`` on slice-1ghz-route-11: +17.8 ps at SS
   * - R4-3
     - serious
     - ``scan_in[i]`` reaches partition i's pin in ``func`` with no register, at 590 ps plus about 220 ps of wire against the partition's 674 ps, and missed by 21 ps (slice-1ghz-route-1).
     - The scan inputs of the outer columns come up the channels beside them. The plan's slice floorplan names those channels, and the measured slack replaces the estimate.
     - slice-1ghz-route-2: sign-off slack passes on every ``func`` path at SS
   * - R4-4
     - serious
     - The slice's VSS drop was scaled from 850 MHz by the partitions' 9% to 1.69% against 1.7%, the top's own logic rises by about 17%, and no change of grid was named for a miss.
     - The drop is measured at the grade's power by sign-off and by layer, and the plan names the change of grid if it misses.
     - slice-1ghz-ir-1 and slice-1ghz-signoff-2: 1.43% VDD and 1.69% VSS
   * - R4-5
     - serious
     - The slice top's 41,414 routed cells pass the limit's 24,000 at every stage.
     - The limit bounds the synthesized logic cells, buffers and ties aside, with sign-off's own tolerance: 25,833 against at most 36,000. The plan now says which count the limit bounds. The routed count is given in the size table, with its cause.
     - sign-off size in the whole runs
   * - R4-6
     - serious
     - Revision B's gates stand in front of ``round_up`` in the multiplier's cycle, where no margin is reserved, and that cycle is 176 ps shorter at the grade.
     - Revision B was built on the grade's routed partition by the same change scripts. Sign-off's timing of the grade's revision B gives the rounding path through the five spare gates and the AND into ``round_up`` 358.5 ps of setup slack at SS at 1,000 ps, against 556.6 ps at 850 MHz (partition-revb-signoff-2). The spare gates take 56 to 116 ps each there, two to three times the plan's estimate, and the change script's own report (741.8 ps) undercounts them; the plan's section "Revision B" now gives sign-off's figures.
     - closed: whole run partition-revb-1ghz-signoff-1 (SIGNOFF PASS), the path read in the run record "Revision B of the 1.0 GHz grade"
   * - R4-7
     - medium
     - The 50 ps port-skew bar was argued from the 850 MHz tree's 21 ps.
     - The grade's spread is measured by sign-off's clocks check.
     - slice-1ghz-signoff-2: 25.6 ps against 50 ps
   * - R4-8
     - medium
     - The partition's tree misses its 250 ps budget at both grades, and the budgets were not split again.
     - The partition's budget is 260 ps and the spine's 290 ps, from the trees as built, and the flat limit of 590 ps is judged on the flat layout.
     - ``make check-clock-tree-1ghz`` on slice-1ghz-route-11: 559 ps at most
   * - R4-9
     - medium
     - The hold bound of 149 ps comes from budgets, not from the trees, while the routed levels hold thousands of hold buffers.
     - The plan now gives where the hold buffers stand and why, from the census and the grade's partition.
     - ``make cell-census``; ``scripts/hold_buffers.py`` on partition-1ghz-route-3
   * - R4-10
     - medium
     - SLVT falls from synthesis to routing although repair was said to only add it, and the stop rule allowed a share over 25%.
     - The text now gives the figures without the rule of repair, and synthesis fails above 25%.
     - ``make check-slvt-1ghz``
   * - R4-11
     - medium
     - Sweeping the low half of ``e32`` may remove product bits that revision B needs.
     - Synthesis of the grade keeps all 32 registers of ``u_error_scale.u_mul.product``, and the rounding script, which now prints each register that it reads, found the 17 bits ``product[16:0]`` in the grade's routed database, each on its own register's complement output; the floorplan's sweep removes only the copy ``error_whole[15:0]``, as at 850 MHz.
     - closed: revb-1ghz-layout-1 (the script's log) and ``build/synth-1ghz/partition/registers.tsv``
   * - R4-12
     - minor
     - Currents were worked at 0.63 V in some places and 0.7 V in others, and leakage was said to stay level while SLVT grew.
     - The grade's figures use 0.7 V, as the static analysis does, and give leakage as measured.
     - partition-1ghz-route-1 power
   * - R4-13
     - minor
     - The stream table's first column held the external delays, and the slack of ``res_ready`` was not given.
     - The column is named external delay, and the measured worst slack is given.
     - slice-1ghz-route-2
   * - R4-14
     - minor
     - The size additions did not add up, and 5,127 stood both for hold buffers and taps.
     - The additions now list every kind, and both counts are named.
     - ``make cell-census``
   * - DR-23
     - serious
     - The partition tree kept at 250 ps and the flat insertion at 575 ps, while release 1.0's partition tree reads 264 to 286 ps and its flat tree 577 ps in shift, with the bank row 15 um farther from ``clk``, the clock pins 20 um farther from the spine centre and 27% more sinks, lands near 584 ps in shift.
     - The partition tree is built as the grade's with a budget of 260 ps, the flat figure is planned from the shift maximum at 580 ps, and the first tree is checked in both modes before routing. The partition was placed 4.4 um shorter than estimated.
     - ``make check-clock-tree-cts-lanes4`` on the first tree of lanes4-slice-route-7 (placed estimate 604 ps in func and 690 ps in shift, over the limit; the estimate is 35 and 119 ps high); ``make check-clock-tree-lanes4`` on the routed layout: 480 to 569 ps in func and 482 to 571 ps in shift, skew 88.6 and 88.7 ps; on lanes4-slice-route-12, the layout for the mended collector and ring with the partitions' own clock trunk, 510 to 570 ps in func and 517 to 576 ps in shift, skew 59.5 ps (lanes4-slice-route-11, without the trunk, read up to 593 and 595 ps). The partition tree reads 202 to 274 ps by the tree builder, over its 260 ps budget.
   * - DR-24
     - serious
     - The partition's drop was scaled by total power, but the macros' 46 mW is fixed and the drop follows the logic, which grows 1.4 to 1.7 times: 0.31 to 0.37% against the 0.3% share.
     - The partition takes the 1.08 um M5 straps from its first layout and keeps clock buffers out of the token buffers' channels. The drop is projected from the logic's power.
     - sign-off ir of partition_lanes4 on the first routed layout, lanes4-partition-route-2: 0.22% at 103.2 mW (run lanes4-partition-signoff-1); the slice's 1.22% VDD and 1.17% VSS (lanes4-slice-signoff-1)
   * - DR-25
     - medium
     - A partition ceiling of 60,000 cells would let an 80,000-cell four-lane netlist pass, although the specification gives one estimate of 24,000 for LANES 2 to 4.
     - The ceiling is the specification's 48,000.
     - lanes4-synth-1: 36,641 cells against the estimate of 24,000 and the ceiling of 48,000; sign-off size
   * - DR-26
     - medium
     - Without outline goals an 850 x 450 um slice or a partition at 45% would pass the derivative's limits.
     - The slice outline is locked (at most 369,600 um², 1.9 to 2.2). The partition's die area joins the limits from the area measured at the first placement.
     - lanes4-partition-place-1: 18,938 um² measured, 199.92 x 186.30 um (37,245 um²) at 52%; ``make floorplan-check-lanes4`` on lanes4-partition-place-2 (52.1%); sign-off goals of slice_lanes4 (840 x 440 um, 1.91, passed in lanes4-slice-signoff-1)
   * - DR-27
     - low
     - A minimum input delay raised on every partition input would fail flat hold at FF in shift, because the slice joins ``scan_out[0]`` to ``scan_in[1]`` over a few microns.
     - Each input group takes the shortest spine-side delay of the first flat layout at FF less a fifth, ``scan_in`` keeps 0, and the hold buffers are counted at both levels before and after.
     - ``make check-flat-timing-lanes4``: hold +10.3 ps at FF in func and in shift; ``scripts/hold_buffers.py`` on lanes4-partition-route-1 and -route-2 (2,264 and 1,966) and lanes4-slice-route-1 and -route-7 (7,963 and 4,975)

The review also checked these parts of the plan and found them sound: the
bank map and rotation with D = 7 at both ``LANES`` values and across stalls,
the token-buffer slots, the arithmetic of the correction, the steady
throughput of ``8192/LANES`` cycles, the stream and refill bandwidth, the
macro fit in the partition, the pin and spine routing capacity, the clock
insertion of 550 ps against 590 ps, and both revision B changes within
30 gates.

The review of the derivative found these sound: the partition at 699 rows of
the estimate (it was then placed at 682 from the measured area), the slice's
partitions in 840 x 440 um on the 40 um grid with 5.16 um at the spine's
ends, the slice's VSS drop of about 1.4% at the 40 um bump period, the
streams at 2,048 cycles a token, the bank rotation at D = 7 with one read a
cycle of each macro, the pin map and the 10 um channels, the port-skew bar of
59 ps, the SLVT share, and sign-off of ten configurations in about five
hours.
