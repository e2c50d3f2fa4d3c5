# ORCAS-DRE

ORCAS-DRE is one slice of a decode accelerator for hybrid language models.
It keeps the delta-rule recurrent state of four attention heads, each a
128 x 128 FP32 matrix, in 96 SRAM macros and updates each head once for
each token, returning the head's output in the same pass. The slice is
built in ASAP7 at 850 MHz, with a speed grade at 1.0 GHz, from eight copies
of one hardened partition and the spine logic between them.

![The routed slice: eight partitions in two rows either side of the spine, token pins on the west edge, result pins on the east edge, clocks, resets, ring and scan at the south edge](doc/images/slice_routed.png)

## Targets and results

Every column comes from the release run of 1.2: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone beside the lock at commit cbd4585
(tag v1.2), which built both levels and both revisions at 850 MHz and at the
1.0 GHz grade from nothing, ran `signoff run --release` on the eight
configurations (partition, slice, partition_revb, slice_revb,
partition_1ghz, slice_1ghz, partition_revb_1ghz, slice_revb_1ghz), and beside
them every project check of both revisions of both builds and both
base-layer comparisons. All eight ended SIGNOFF PASS, each judging the lock,
in 13,663 s (3.8 hours). Its record is "Release run of 1.2" in `runs/`.
The DEF files of release 1.1's six configurations equal that release's byte
for byte (`make check-release-defs`), so the columns of both revisions at
850 MHz and of revision A at 1.0 GHz repeat the figures of release 1.1; the
grade's revision B layout is revb-1ghz-layout-1, whose whole runs are
partition-revb-1ghz-signoff-1 and slice-revb-1ghz-signoff-1 (the run record
"Revision B of the 1.0 GHz grade"). Pictures of the routed levels are in
`doc/images/`.

| Target | Specification | 850 MHz, revision A | 850 MHz, revision B | 1.0 GHz, revision A | 1.0 GHz, revision B | Run |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition and slice: SIGNOFF PASS | partition and slice: SIGNOFF PASS | partition and slice: SIGNOFF PASS | partition and slice: SIGNOFF PASS | release run of 1.2 |
| Core clock | 850 MHz (1.176 ns), and 1.0 GHz for the grade, at SS, 0.63 V, 100 C | partition: setup +54.5 ps, hold +8.6 ps. Slice: setup +76.7 ps, hold +13.7 ps. Flat slice: setup +49.4 ps at SS, hold +8.9 ps at FF | partition: setup +25.7 ps, hold +8.6 ps. Slice: setup +76.7 ps, hold +13.7 ps. Flat slice: setup +49.4 ps at SS, hold +8.9 ps at FF | partition: setup +43.9 ps, hold +9.8 ps. Slice: setup +4.6 ps, hold +12.8 ps. Flat slice: setup +17.8 ps at SS, hold +8.3 ps at FF | partition: setup +44.8 ps, hold +0.8 ps. Slice: setup +4.6 ps, hold +12.8 ps. Flat slice: setup +17.8 ps at SS, hold +8.4 ps at FF | sign-off slack; `make check-flat-timing` |
| Ring and scan clocks | 100 MHz each | met at both levels; flat shift setup +4,729 ps at SS | the same | met at both levels; flat shift setup +4,566 ps at SS | met at both levels; flat shift setup +4,566 ps at SS | the same runs |
| Clock uncertainty and OCV | 35 ps setup, 8 ps hold, 5% OCV | in every constraint file, passed by sign-off's sdc check | the same files | the same files | the same files | sign-off sdc |
| Token and result streams | 590 ps input, 530 ps output delay | constrained as specified and met | the same | constrained as specified and met | constrained as specified and met | sign-off slack |
| Register ring | 4.0 ns input and output delay | constrained as specified and met | the same | the same | the same | sign-off slack |
| Clock insertion delay | at most 590 ps | 517 to 566 ps in func, 518 to 577 ps in shift, at SS | the tree is frozen: no change | 505 to 559 ps in func, 493 to 558 ps in shift, at SS | the tree is frozen: no change | `make check-clock-tree`; sign-off frozen |
| Clock skew | at most 100 ps | 49.5 ps in func and 59.1 ps in shift at SS | no change | 54.1 ps in func and 64.7 ps in shift at SS | no change | `make check-clock-tree`; sign-off clocks |
| SLVT cells | at most 25% | partition 3.0%, slice 6.8%, flat 3.5% | no cell added | partition 5.5%, slice 11.0%, flat 6.3% | no cell added | `make check-slvt` |
| Size as placed | about 204,000 cells and 96 SRAM macros | macros 12 a partition, 96 flat. Cells at synthesis, placed and routed: partition 29,171, 32,738, 34,731; slice top 25,835, 31,177, 41,414; flat 259,203, 293,081, 319,262 | the same, with 21 spares in use | partition 28,752, 32,556, 34,637; slice top 26,349, 32,397, 41,463; flat 256,365, 292,845, 318,559 | the same, with 21 spares in use | `make cell-census` |
| Slice outline | about 2:1 | 850 x 400 um, 2.125:1, 340,000 um² | the same | the same | the same | sign-off goals |
| Channels between partitions | at most 12 um | 10 um | the same | the same | the same | slice-route-11 |
| Partition | 52% utilisation, ports on the spine edge | 199.92 x 176.04 um (35,194 um²), 52.0% routed, every signal pin on the bottom edge | the same, pins frozen | the same outline and pins, 52.1% routed | the same, pins frozen | sign-off goals and size; `make floorplan-check` |
| Routing layers | partition M1 to M6, slice M1 to M7, M8 and M9 for power | as specified | the same | the same | the same | sign-off routing |
| Static IR drop | at most 2% a rail (0.3% partition, 1.7% slice) | partition 0.22% VDD, 0.21% VSS. Slice 1.31% VDD, 1.55% VSS | partition 0.22% VDD, 0.21% VSS. Slice 1.31% VDD, 1.55% VSS | partition 0.25% VDD, 0.24% VSS. Slice 1.43% VDD, 1.69% VSS | partition 0.25% VDD, 0.24% VSS. Slice 1.43% VDD, 1.69% VSS | sign-off ir; `make ir-layers` |
| Spare cells | at least 2% of cell area, every cell within 30 um | partition 2.83% and 17.6 um, slice 3.00% and 21.2 um | 21 of the partition's 1,456 spares in use, 2.81% free | partition 2.98% and 17.9 um, slice 3.13% and 20.8 um | 21 of the partition's 1,540 spares in use, 2.95% free | `make check-spares`, `make handoff` |
| DRC and LVS | no error beyond a stock block's | pass at both levels (the slice's deck on 680 of its 3,400 windows, as sign-off draws them) | pass at both levels (the slice's deck on 680 of its 3,400 windows) | pass at both levels (the slice's deck on 680 of its 3,400 windows) | pass at both levels (the slice's deck on 680 of its 3,400 windows) | sign-off drc and lvs |
| Scan | every chain shifts | every chain of both levels shifts its length | chains unchanged (frozen) | every chain of both levels shifts its length | every chain of both levels shifts its length | `make check-scan` |
| Mutants | at least 85% of 30, 70% of 20 | partition 29/30 and 18/20, slice 27/30 and 18/20 | partition 29/30 and 18/20, slice 27/30 and 18/20 | partition 29/30 and 18/20, slice 27/30 and 18/20 | partition 29/30 and 18/20, slice 27/30 and 18/20 | sign-off mutants |
| Throughput | 8192/LANES cycles per token per head, LANES 2 to 4 | 4,096 cycles at LANES = 2 (and 2,048 at LANES = 4) | the same | the same, at 1.0 GHz | the same, at 1.0 GHz | bench run workload, `make bench-lanes4` |
| Revision B changes | at most 30 gates a change, no change below M1 | -- | 16 spare gates for the rounding and 5 for the flag, no cell moved; no shape differs below M1 in the partition or the slice | -- | 16 spare gates for the rounding and 5 for the flag, no cell moved; no shape differs below M1 in the partition or the slice | partition-revb-2 and revb-1ghz-layout-1, `make base-layers` |

The size row comes from `make cell-census` on builds whose DEF files are
those of the release build; its routed counts equal those that the release
run's `make check-slvt` printed. Cells are standard cells less taps, fillers
and decaps, as `make check-slvt` counts them: the routed counts hold the clock tree, hold buffers, repeaters,
port and scan-enable buffers, tie cells and spares. The plan's section
"Size as placed" breaks them down by kind, and the slice top by unit.

## Four-lane derivative (in progress)

The four-lane derivative is the same frozen RTL with the package's `LANES`
at 4, closed at 850 MHz with twice the throughput: a token every 2,048
cycles for each head. It is built by settings (`make TARGET-lanes4`, the plan's
section "Four-lane derivative") into folders of its own, and its sign-off
configurations are `partition_lanes4` and `slice_lanes4`. It is in its first
full pass. Both configurations ended SIGNOFF PASS in whole runs, but the
derivative is not signed off: `make signoff` has not yet run over the ten
configurations, and the partition's die area has still to join its limits.
Closure and release 1.3 follow. The figures below come
from the layouts that the scripts of commit 3c00947 build, which later commits leave as they are (partition route lanes4-partition-route-2,
slice route lanes4-slice-route-7), their whole sign-off runs with `--record`
(lanes4-partition-signoff-1 and -2, lanes4-slice-signoff-1) and `make checks-lanes4`;
the run record "Four-lane derivative, first pass" in `runs/` gives the rest.

Open on the derivative:

* `make signoff` over the ten configurations has not been run; it is
  expected to take about 4.9 hours.
* The first clock tree, checked before routing on placed parasitics, reads
  up to 603.9 ps in func and 689.6 ps in shift at SS, over the 590 ps limit
  (`signoff/pending`). The routed tree meets it with 19 ps to spare; the
  estimate reads the scan clock's long entry to the clock mux 84 ps slower
  than the routed wire.
* The partition's own tree reads 201.7 to 273.5 ps at SS, over its budget of
  260 ps; the flat tree meets its limits.
* The partition's inputs still take 306 hold buffers and the `col_` paths
  1,385 (from 623 and 4,528 before the changes at their cause).
* The hand-off views of the derivative have not been built.

![The routed four-lane partition: the bank row at the top, the lane band, token buffers and the output stage at the spine edge](doc/images/partition_routed_lanes4.png)

| Target | Specification | Four-lane derivative, first pass | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition and slice: SIGNOFF PASS in whole runs with `--record` | lanes4-partition-signoff-1, lanes4-slice-signoff-1 |
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | partition: setup +68.2 ps, hold +10.0 ps. Slice: setup +48.7 ps, hold +12.9 ps. Flat slice: setup +42.2 ps at SS, hold +10.3 ps at FF in both modes | sign-off slack; `make check-flat-timing-lanes4` |
| Throughput | 8192/LANES cycles per token per head, LANES = 4 | 2,048 cycles at 4 lanes (2,048 x 4 = 8,192) | bench run workload, sign-off goals |
| Clock insertion delay | at most 590 ps | 479.8 to 568.5 ps in func, 482.4 to 571.1 ps in shift, at SS | `make check-clock-tree-lanes4` |
| Clock skew | at most 100 ps | 88.6 ps in func, 88.7 ps in shift, at SS; port skew 34.8 ps | `make check-clock-tree-lanes4`; sign-off clocks |
| SLVT cells | at most 25% | partition 2.3%, slice 6.9%, flat 2.8% | `make check-slvt-lanes4` |
| Size | 24,000 cells a partition (ceiling 48,000), 12,000 at the top | partition 36,641 at synthesis and 43,241 routed; slice top 25,658 and 38,253; 96 macros | sign-off size; lanes4-synth-1 |
| Slice outline | at most 369,600 um², 1.9 to 2.2 | 840 x 440 um, 369,600 um², 1.91:1, channels of 10 um | sign-off goals |
| Partition | 52% utilisation, ports on the spine edge | 199.92 x 186.30 um (37,245 um²) from 18,938 um² measured at the first placement; 52.1% placed, 53.2% routed | lanes4-partition-place-1 and -2, `make floorplan-check-lanes4` |
| Static IR drop | 0.3% partition, 1.7% slice | partition 0.22%; slice 1.22% VDD, 1.17% VSS | sign-off ir |
| Spare cells | at least 2% of cell area, every cell within 30 um | partition 2.54% and 27.3 um, slice 3.34% and 22.6 um | `make check-spares-lanes4` |
| DRC and LVS | no error beyond a stock block's | pass at both levels (the slice's deck on 740 of its 3,696 windows) | sign-off drc and lvs |
| Scan | every chain shifts | every chain of both levels shifts its length (4,840 and 10,751 flops) | `make check-scan-lanes4` |
| Mutants | at least 85% of 30, 70% of 20 | partition 28/30 and 18/20, slice 26/30 and 19/20 | sign-off mutants |

## Tools

You need these installed:

* the sign-off command `signoff`, which ends with SIGNOFF PASS only when
  every check passes
* the synthesis, layout, simulation and equivalence tools, whose names,
  versions and steps are listed in `tools/`
* OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`)
* Verilator 5
* Python 3

## Running the tests

```
make ci
```

This is what CI runs. It checks the reference model, runs the testbench
under sign-off at both levels, synthesizes both levels, runs the four-state
simulation after reset, takes the partition through global placement,
proves its netlist equal to the RTL and checks the floorplan. It also judges
the lock and the design descriptions of the grade's four configurations and
of the four-lane derivative's two. It ends with a line that counts the steps
passed and failed.

Outside CI, `make signoff` builds both levels and both revisions at 850 MHz
and at the 1.0 GHz grade, and both levels of the four-lane derivative, from a
clean checkout to GDS, runs sign-off on the ten configurations (partition,
slice, partition_revb, slice_revb, partition_1ghz, slice_1ghz,
partition_revb_1ghz, slice_revb_1ghz, partition_lanes4, slice_lanes4) with
`--record`, and beside them the project checks of both revisions of both
builds and of the derivative, both base-layer comparisons and `make
check-release-defs`, which compares the DEF files of release 1.2's eight
configurations with that release run's sums.
`scripts/signoff_all.sh` sets the order: the builds of the two speeds and the
derivative side by side on their pinned thread counts, then the sign-off runs one at a time,
each slice after its own partition, on all cores but one, and the checks on
that one. Each step writes its log, a timeline and the memory in use into
`build/signoff-logs/`, and the verdicts are printed at the end in a fixed
order. Any target runs at the grade as `TARGET-1ghz` (for example `make
build-slice-1ghz checks-revb-1ghz`), into build folders of its own. The
release run of 1.2 took 13,663 s (3.8 hours) on this machine's 15 cores
and 48 GB, with at most 34.7 GB in use. With the derivative, whose builds
fit beside the others and whose two runs are expected to take about 16 and 50
minutes on 14 threads, a run is expected to take about 4.9 hours, within the
aim of five. The release run is `make signoff SIGNOFF_FLAGS=--release` in a clone that has the
lock beside it: it compares each configuration's figures with
`runs/signoff.csv` instead of writing them, and stops at once if the lock
check would not be judged. `make handoff` then builds the hand-off views of
both revisions into `build/handoff/` and those of the grade into
`build/handoff-1ghz/`. Build outputs go under `build/` and are not
committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice and the partition, one module a file |
| `sim/` | behavioural models of the macros and kit cells for simulation |
| `tb/` | the self-checking slice testbench |
| `model/` | the bit-exact reference model and its check |
| `tests/cases/` | test vectors generated by the model |
| `constraints/` | timing constraints by level and mode |
| `flow/` | floorplan, power grid, placement, scan and clock tree scripts |
| `tools/` | everything that is specific to the synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | checks written for the project |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, integration notes, verification plan and design review |

## Status

Release 1.2 is made at commit cbd4585 (tag v1.2). Its release run (`make
signoff SIGNOFF_FLAGS=--release` in a fresh clone beside the lock, recorded
as "Release run of 1.2" in `runs/`, 13,663 s) built everything from nothing
and ended SIGNOFF PASS in all eight configurations, each of which judged the
lock and passed it: both revisions of both levels at 850 MHz and at the
1.0 GHz grade. Every project check passed on both revisions of both builds,
both base-layer comparisons found no shape that differs below M1, and the
DEF files of release 1.1's six configurations are unchanged.

The four-lane derivative is in progress: its first full pass is laid out and
judged (section "Four-lane derivative" above), and `signoff/pending` holds
its one open row, the first clock tree's placed estimate. A clean clone
rebuilds the DEF files of release 1.2's eight configurations unchanged
(`make check-release-defs`).

Release 1.2 adds revision B of the 1.0 GHz grade to release 1.1 (tag v1.1,
commit fd3838c). Its two changes are made by revision B's change scripts on
the grade's routed partition, which needed no change to serve it (the
rounding script now also prints the registers that it reads): 16 spare gates
for the rounding and 5 for the flag, no cell moved, the clock tree frozen, no
shape changed below M1 at either level. The routed partition is proved equal
to the patched RTL by sign-off's equiv and rtl checks and by the project's
two-step proof, the patched bench passes at 1.0 ns, and the design review's
rows R4-6 and R4-11 are closed.

Weaknesses at the grade: the slice keeps 0.1 mV of its 11.9 mV drop share on
VSS (1.69% against 1.7%), and its setup slack at SS is 4.6 ps on the
partitions' views and 17.8 ps flat, in both revisions. In revision B the
flag's clear, which reads `rst_n` at the partition's pin, keeps +0.76 ps of
hold at FF with the port's minimum input delay at 0 ps (every flat hold path
keeps at least 8.4 ps), and the change scripts' own timing reports undercount
the spare gates' delays, so sign-off's figures are the ones given. The
grade's spares are 2.98% in the partition (2.95% free after revision B) and
3.13% at the slice, with every cell within 21 um of one.

The grade closed in rounds recorded in `runs/` ("Partition at 1.0 GHz",
"Slice at 1.0 GHz" and "Slice drop at 1.0 GHz by layer"): clock buffers kept
out of the channels beside the token buffers (two leaf buffers on one rail
there dropped 0.32%), the outer columns' scan inputs brought in beside their
partitions, the registers that take `res_ready` held next to the result pins
through global placement with the clock muxes fixed at the middle of the
spine, and setup repaired on the extracted slice before and after its hold
ECO. The plan's section "Speed grade of 1.0 GHz" derives its budgets, and
the design review's rows R4-1 to R4-14 give the review of them.

An earlier slice layout, route slice-route-10, also passed its whole run, but
its netlist had been synthesized against the partition's view from before the
reshape, so it cannot be rebuilt from the repository (the run record "Slice
route 11: the slice rebuilt from a clean checkout" in `runs/`).

Revision B is built by its two scripts on revision A's routed partition at
either speed with 16 and 5 spare gates, proved equal to the patched RTL by
sign-off's equiv and rtl checks, and its GDS matches revision A's below M1 at
both levels. The project's own equivalence run of a revision B netlist
directly against the patched RTL does not decide within its 20 minutes; it
proves in two steps through the patched RTL's synthesis (`make
equiv-partition-revb`, and `equiv-partition-revb-1ghz` at the grade).

What sign-off leaves out or estimates is stated in its notes and in the
known limits of `doc/release.rst`: the state banks and token buffers are kit
macros with a typical timing view only and no layout, so figures through
them are estimates; the slice's DRC deck runs on 680 of the die's 3,400
windows, as sign-off draws them; the rtl check rests some compare points on
random simulation rather than proof; the 850 MHz shift insertion delay keeps
13.3 ps of margin at SS. `runs/` holds a record of each run that decided
something.

The RTL is frozen at commit 24bdbfb, and the grade uses it unchanged. From
there on an RTL change needs a reason from a report, a review or a failing
test, and CI holds coverage at 90% of lines and branches at both levels
(over 99% now). Mutants at 850 MHz: the partition catches 29 of 30 and 18 of
20, the slice 27 of 30 and 18 of 20; `doc/verification.rst` gives each
survivor with its reason.

The tools that run each step are listed in `tools/README.rst`.
