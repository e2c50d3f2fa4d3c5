make signoff at df813f5
=======================

``make signoff`` in a fresh clone of the repository at commit df813f5, with
nothing in ``build/``, in a folder beside the locked files, started at
01:03:18 UTC on 2026-12-28. It is the first such run on the current layouts:
the slices laid out for the mended collector and ring (slice-route-13,
slice-1ghz-route-13) and the four-lane slice with the partitions' own clock
trunk (lanes4-slice-route-12).

``scripts/signoff_all.sh`` built both speeds and the derivative side by side
on their pinned thread counts, then ran ``signoff run --record`` on the
configurations one after the other on 14 threads, the derivative's first,
and the project checks beside them on the fifteenth core. Its ten
configurations take about ten hours on this machine: the whole runs of the
day before took 26 to 29 minutes a partition and 89 to 97 minutes a slice
at ``-j 14`` or 15, the slice's DRC deck (about 90 minutes of its own) the
longest check. That is longer than the machine is held at one time, so the
run goes on in parts: ``make signoff SIGNOFF_RESUME=1`` in the same
checkout, at the same commit and with no file changed, keeps what passed in
an earlier part and runs the rest, and a file ``build/signoff-logs/stop``
ends a part at the next step.

Builds
------

``build/signoff-logs/timeline.txt``, in seconds from the start (start, end,
length, step, verdict)::

   signoff: started 2026-12-28 01:03:18 UTC, commit df813f5, 15 cores: sign-off runs on 14, checks on 1
   0 288 288 build-partition PASS
   0 313 313 build-partition-1ghz PASS
   0 372 372 build-partition-lanes4 PASS
   288 999 711 build-slice PASS
   999 1066 67 revb-tree PASS
   1066 1073 7 synth-partition-revb PASS
   372 1094 722 build-slice-lanes4 PASS
   313 1113 800 build-slice-1ghz PASS
   1113 1161 48 revb-tree-1ghz PASS
   1161 1170 9 synth-partition-revb-1ghz PASS
   1073 1190 117 revb-layout PASS
   1170 1318 148 revb-layout-1ghz PASS

Every level of both revisions at both speeds and of the derivative reached
GDS in 22 minutes, ECOs included. The final DEF files equal those of the
layouts that the README names: the slices at 850 MHz and at the grade equal
slice-route-13 and slice-1ghz-route-13 of the development build (SHA-256
2b2bf75a and aa9fe264), the derivative's slice equals lanes4-slice-route-12
as first built in a checkout of its own (58e95454), and the derivative's
partition equals that of lanes4-partition-signoff-3 (ece48ce9). The
partitions of both revisions at both speeds equal the sums of release 1.2's
release run (``runs/release-1-2.defs.sha256``: c304b9c5, 982b340d, c85db6c7
and 1103cacb), as read by ``sha256sum``; ``make check-release-defs``, the
run's own step for that comparison, has not run yet.

First part
----------

After the builds the first part ran the derivative's two configurations and
the 850 MHz partition, and beside them the derivative's project checks and
those of the 850 MHz revision A. Its timeline after the builds::

   1318 3239 1921 signoff/partition_lanes4 PASS
   1318 6884 5566 checks-lanes4 PASS
   3239 9840 6601 signoff/slice_lanes4 PASS
   6884 9859 2975 checks PASS
   9840 10801 961 signoff/partition FAIL
   signoff: peak memory in use 41391 MB
   == signoff: 10801 s in this part, failed: partition; left for a later part: slice partition_revb slice_revb partition_1ghz slice_1ghz partition_revb_1ghz slice_revb_1ghz checks-revb base-layers-speed checks-1ghz checks-revb-1ghz base-layers-speed-1ghz check-release-defs

Verdicts of the sign-off runs, as the run printed them::

   signoff/partition_lanes4     PASS      1921 s  SIGNOFF PASS partition_lanes4: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   signoff/slice_lanes4         PASS      6601 s  SIGNOFF PASS slice_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff/partition            FAIL       961 s  SIGNOFF FAIL partition (not signed off): 23 passed; failed: mutants, gatesim, power, ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 850 MHz partition's run failed because the machine's disk filled during
it: five of its checks ended as errors, not as misses of the design::

   power    run error make exited with 2: ... Vbench_vm_classes_Slow_0.o] Error 1
   ir       run error make exited with 2: ... Vbench_vm_classes_Slow_0.o] Error 1
   gatesim  final/build error make exited with 2: ... Vbench__pch.h.fast.gch] Error 1
   drc      run error deck.drc stopped early: no output
   mutants  run error signoff itself failed (OSError(28, 'No space left on device'))

The disk held, beside this run's 33 GB, the development build with the
whole-run reports of the day before (42 GB of them, the slices' DRC windows
most of it) and two layout checkouts of the tree trials. Those checkouts
and the DRC window files of finished runs were deleted, which left 54 GB
free; a slice's run takes about 9 GB and a partition's 2 GB. The partition
runs again in the next part, since a step that did not pass is not kept.

Figures of the two derivative runs, which equal those of the whole runs
lanes4-partition-signoff-3 and, for the slice, the same layout's project
checks:

======================== ==================== ====================
Figure                   partition_lanes4     slice_lanes4
======================== ==================== ====================
setup at SS, func        +68.2 ps             +56.2 ps
hold at FF               +10.0 ps             +12.6 ps
port skew                5.0 ps               17.7 ps (bar 58.8 ps)
IR drop VDD / VSS        0.22 / 0.22%         1.22 / 1.17%
power                    103.2 mW             832.3 mW
mutants, all / control   28/30, 18/20         27/30, 19/20
DRC                      pass                 pass on 740 of 3,696
                                              windows
levels                   --                   pass on
                                              partition_lanes4's run
goals                    --                   840 x 440 um, 1.909,
                                              8,192 lane-cycles
======================== ==================== ====================

The slice's surviving mutants are those of lanes4-slice-signoff-2 on
route 11 (22, 23 and 27, and 95 of the control set); its drop equals that
run's, and its power is 0.1 mW lower.

``make checks-lanes4`` passed every check on the derivative's build: flat
timing in both modes (setup +47.9 ps at SS in func, hold +10.3 ps at FF in
both modes), the clock tree (510.3 to 569.8 ps in func and 516.7 to
576.2 ps in shift at SS, skew 59.5 ps; 302.1 to 357.8 ps and 315.3 to
370.9 ps at FF), spares (partition 2.54% and 27.3 um, slice 3.27% and
24.2 um), SLVT (partition 2.3%, slice 10.4%, flat 3.2%), every scan chain
(4,840 flops a partition chain, 10,752 and 10,753 a slice chain), the
four-state run and the floorplans of both levels, in 5,566 s on its one
core. ``make checks`` on the 850 MHz revision A passed every check in
2,975 s.

The sign-off runs' ``--record`` wrote their figures into the clone's
``runs/signoff.csv``; the derivative's slice figures are copied into the
repository's. At df813f5 the resume counts that file as a change of the
checkout and would start afresh, so before the second part the file was
taken back to the commit's (each report keeps its figures). The script now
leaves that file out of the test (commit 3b28523).

Second part
-----------

``make signoff SIGNOFF_RESUME=1`` in the same checkout, resumed at 04:09:38
UTC, kept the sixteen steps that had passed and ran the 850 MHz partition
and, beside it, the project checks of the 850 MHz revision B; a stop file
then ended the part. Its timeline::

   signoff: resumed 2026-12-28 04:09:38 UTC, commit df813f5, 15 cores: sign-off runs on 14, checks on 1
   0 1366 1366 signoff/partition PASS
   0 2842 2842 checks-revb PASS
   == signoff: 2843 s in this part, failed: none; left for a later part: slice partition_revb slice_revb partition_1ghz slice_1ghz partition_revb_1ghz slice_revb_1ghz base-layers-speed checks-1ghz checks-revb-1ghz base-layers-speed-1ghz check-release-defs

::

   signoff/partition            PASS      1366 s  SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's figures are release 1.2's: setup +54.5 ps at SS, hold
+8.6 ps at FF, port skew 7.7 ps, 98.4 mW, drop 0.22% VDD and 0.21% VSS,
mutants 29 of 30 and 18 of 20. ``make checks`` and ``make checks-revb``
gave the same flat figures on the 850 MHz slice, whose tree is revision
A's: setup +49.1 ps at SS, 518.5 to 576.3 ps in func and 522.9 to 580.7 ps
in shift at SS, skew 57.8 ps, spares 2.83% and 3.08%, SLVT 3.0%, 3.3% and
3.1% flat, every chain and the four-state run. The memory sampler's peak,
41.4 GB of 48, came in the first part.

Where the run stands
--------------------

Passed in the run so far: every build, partition_lanes4, slice_lanes4 and
partition (SIGNOFF PASS), ``checks-lanes4``, ``checks`` and ``checks-revb``.
Not yet run: slice, partition_revb, slice_revb, partition_1ghz, slice_1ghz,
partition_revb_1ghz and slice_revb_1ghz, ``base-layers-speed``,
``checks-1ghz``, ``checks-revb-1ghz``, ``base-layers-speed-1ghz`` and
``check-release-defs``, about eight hours more. Until they have run and
passed, the run gives no verdict for the whole design, and the design is
not signed off by it. The next part is ``git checkout runs/signoff.csv``
and ``make signoff SIGNOFF_RESUME=1`` in the same checkout at df813f5.
