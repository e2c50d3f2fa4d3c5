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

Third part
----------

The machine's checkout had been laid anew, so the third part ran in a new
clone of the repository at df813f5, clean, with ``build/`` linked again to
the run's build folder, which held the first two parts' builds, logs and
status files. The resume judges the commit and a clean checkout, both of
which held. ``make signoff SIGNOFF_RESUME=1``, resumed at 05:57:26 UTC,
kept the eighteen steps that had passed and ran the rest. Its timeline::

   signoff: resumed 2026-12-28 05:57:26 UTC, commit df813f5, 15 cores: sign-off runs on 14, checks on 1
   0 1501 1501 base-layers-speed PASS
   1501 4490 2989 checks-1ghz PASS
   0 4876 4876 signoff/slice PASS
   4876 6254 1378 signoff/partition_revb PASS
   4490 7368 2878 checks-revb-1ghz PASS
   7368 9001 1633 base-layers-speed-1ghz PASS
   9001 9003 2 check-release-defs PASS
   6254 11290 5036 signoff/slice_revb PASS
   11291 13095 1804 signoff/partition_1ghz PASS
   13095 18092 4997 signoff/slice_1ghz PASS
   18092 19547 1455 signoff/partition_revb_1ghz PASS
   19547 24663 5116 signoff/slice_revb_1ghz PASS
   signoff: peak memory in use 41391 MB
   == signoff: 24663 s, failed: none

Verdicts of the sign-off runs::

   signoff/slice                PASS      4876 s  SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff/partition_revb       PASS      1378 s  SIGNOFF PASS partition_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff/slice_revb           PASS      5036 s  SIGNOFF PASS slice_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff/partition_1ghz       PASS      1804 s  SIGNOFF PASS partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff/slice_1ghz           PASS      4997 s  SIGNOFF PASS slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff/partition_revb_1ghz  PASS      1455 s  SIGNOFF PASS partition_revb_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff/slice_revb_1ghz      PASS      5116 s  SIGNOFF PASS slice_revb_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure that ``--record`` wrote into the clone's ``runs/signoff.csv``
equals the repository's, which came from the whole runs of the same
layouts: ``git status`` showed the file unchanged after each run. Figures
from each run's ``report.json``:

==================== ========= ======== ========= =============== ============ ============
Configuration        setup SS  hold FF  port skew IR VDD / VSS     power        mutants
==================== ========= ======== ========= =============== ============ ============
slice                +56.3 ps  +12.2 ps 20.5 ps   1.31 / 1.55%    793.2 mW     28/30, 18/20
partition_revb       +25.7 ps  +8.6 ps  7.7 ps    0.22 / 0.21%    98.4 mW      29/30, 18/20
slice_revb           +56.3 ps  +12.2 ps 20.5 ps   1.31 / 1.55%    793.2 mW     28/30, 18/20
partition_1ghz       +43.9 ps  +9.8 ps  14.2 ps   0.25 / 0.24%    107.1 mW     29/30, 18/20
slice_1ghz           +7.0 ps   +12.4 ps 12.7 ps   1.43 / 1.69%    865.1 mW     28/30, 18/20
partition_revb_1ghz  +44.8 ps  +0.8 ps  14.2 ps   0.25 / 0.24%    107.1 mW     29/30, 18/20
slice_revb_1ghz      +7.0 ps   +12.4 ps 12.7 ps   1.43 / 1.69%    865.1 mW     28/30, 18/20
==================== ========= ======== ========= =============== ============ ============

The slices' DRC deck ran on 680 of the die's 3,400 windows and the
partitions' on 72 of 360, as sign-off draws them; the markers in rules
that stock blocks break too are not judged.

``make check-release-defs`` found the four partition DEF files equal to
release 1.2's sums. ``make checks-1ghz`` and ``make checks-revb-1ghz``
passed every check on the grade's build: flat setup at SS +10.9 and
+11.5 ps, flat hold at FF +7.8 ps in func (both on ``res_ready`` to the last
merge node's ``count[2]``) and +8.9 and +8.4 ps in shift; the tree 502.3 to
566.9 ps in func and 504.9 to 569.5 ps in shift at SS, skew 64.6 ps; spares
2.98% and 17.9 um in the partition, 3.22% and 20.5 um in the slice; every
chain and the four-state run. Both base-layer comparisons passed: no shape
below M1 differs between revision A and revision B at either level.

Verdict
-------

The third part ended at 12:48 UTC with every step passed. Its verdicts, as
the run printed them: every build PASS; all ten configurations SIGNOFF PASS
(partition_lanes4, slice_lanes4, partition, slice, partition_revb,
slice_revb, partition_1ghz, slice_1ghz, partition_revb_1ghz,
slice_revb_1ghz); ``checks-lanes4``, ``checks``, ``checks-revb``,
``base-layers-speed``, ``checks-1ghz``, ``checks-revb-1ghz``,
``base-layers-speed-1ghz`` and ``check-release-defs`` PASS. The last line::

   == signoff: 24663 s, failed: none

The design as it stands at df813f5, both revisions at 850 MHz and at the
1.0 GHz grade and the four-lane derivative, is signed off by this run. It
ran in three parts: the builds came from a clean checkout in the first,
and the later parts resumed on the same build folder at the same commit,
the third in a new clean clone. The 850 MHz partition's first run failed
when the disk filled and passed when run again in the second part; a step
that did not pass is never kept. The peak memory in use was 41.4 GB of 48.
