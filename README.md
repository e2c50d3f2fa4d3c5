# ORCAS-DRE

ORCAS-DRE is one slice of a decode accelerator for hybrid language models.
It keeps the delta-rule recurrent state of four attention heads, each a
128 x 128 FP32 matrix, in 96 SRAM macros and updates each head once for
each token, returning the head's output in the same pass. The slice is
built in ASAP7 at 850 MHz, with a speed grade at 1.0 GHz, from eight copies
of one hardened partition and the spine logic between them.

![The routed slice: eight partitions in two rows either side of the spine, token pins on the west edge, result pins on the east edge, clocks, resets, ring and scan at the south edge](doc/images/slice_routed.png)

## Targets and results

The figures come from whole sign-off runs with `--record` on the current
layouts and from the project's checks of the same builds, as each row names;
the run records are in `runs/`. The partitions are those of release 1.2,
whose DEF files rebuild byte for byte (`make check-release-defs`). The slices
are slice-route-13 at 850 MHz and slice-1ghz-route-13 at the 1.0 GHz grade,
each revision B slice being its revision A slice with revision B's
partition. Pictures of the routed levels are in `doc/images/`.

Sign-off by configuration. The last column is the `make signoff` run at
commit df813f5 (section "Status"), which rebuilt every level to the same DEF
files:

| Configuration | Layout | Whole sign-off run | `make signoff` at df813f5 |
|---|---|---|---|
| partition | release 1.2's DEF file | partition-signoff-3: SIGNOFF PASS | SIGNOFF PASS (second part; the first part's run failed when the disk filled) |
| slice | slice-route-13 | slice-signoff-4: SIGNOFF PASS | SIGNOFF PASS |
| partition_revb | release 1.2's DEF file | partition-revb-signoff-3: SIGNOFF PASS | SIGNOFF PASS |
| slice_revb | slice-route-13 with revision B's partition | slice-revb-signoff-2: SIGNOFF PASS | SIGNOFF PASS |
| partition_1ghz | release 1.2's DEF file | partition-1ghz-signoff-2: SIGNOFF PASS | SIGNOFF PASS |
| slice_1ghz | slice-1ghz-route-13 | slice-1ghz-signoff-3: SIGNOFF PASS | SIGNOFF PASS |
| partition_revb_1ghz | release 1.2's DEF file | partition-revb-1ghz-signoff-2: SIGNOFF PASS | SIGNOFF PASS |
| slice_revb_1ghz | slice-1ghz-route-13 with revision B's partition | slice-revb-1ghz-signoff-2: SIGNOFF PASS | SIGNOFF PASS |
| partition_lanes4 | the first pass's scripts (lanes4-partition-route-2) | lanes4-partition-signoff-3: SIGNOFF PASS | SIGNOFF PASS |
| slice_lanes4 | lanes4-slice-route-12 | the `make signoff` run's (section "Four-lane derivative") | SIGNOFF PASS |

| Target | Specification | 850 MHz, revision A | 850 MHz, revision B | 1.0 GHz, revision A | 1.0 GHz, revision B | Run |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level, in one `make signoff` run | whole runs: partition and slice SIGNOFF PASS. `make signoff`: partition and slice SIGNOFF PASS | whole runs: partition and slice SIGNOFF PASS. `make signoff`: partition and slice SIGNOFF PASS | whole runs: partition and slice SIGNOFF PASS. `make signoff`: partition and slice SIGNOFF PASS | whole runs: partition and slice SIGNOFF PASS. `make signoff`: partition and slice SIGNOFF PASS | the table above |
| Core clock | 850 MHz (1.176 ns), and 1.0 GHz for the grade, at SS, 0.63 V, 100 C | partition: setup +54.5 ps, hold +8.6 ps. Slice: setup +56.3 ps, hold +12.2 ps. Flat slice: setup +49.1 ps at SS, hold +8.9 ps at FF | partition: setup +25.7 ps, hold +8.6 ps. Slice: setup +56.3 ps, hold +12.2 ps. Flat slice: setup +49.1 ps at SS, hold +8.9 ps at FF | partition: setup +43.9 ps, hold +9.8 ps. Slice: setup +7.0 ps, hold +12.4 ps. Flat slice: setup +10.9 ps at SS, hold +7.8 ps at FF | partition: setup +44.8 ps, hold +0.8 ps. Slice: setup +7.0 ps, hold +12.4 ps. Flat slice: setup +11.5 ps at SS, hold +7.8 ps at FF | sign-off slack; `make check-flat-timing` |
| Ring and scan clocks | 100 MHz each | met at both levels; flat shift setup +4,744 ps at SS | the same | flat shift setup +4,523 ps at SS | the same | the same runs |
| Clock uncertainty and OCV | 35 ps setup, 8 ps hold, 5% OCV | in every constraint file, passed by sign-off's sdc check | the same files | the same files | the same files | sign-off sdc |
| Token and result streams | 590 ps input, 530 ps output delay | constrained as specified and met | the same | constrained as specified and met | the same | sign-off slack |
| Register ring | 4.0 ns input and output delay | constrained as specified and met | the same | the same | the same | sign-off slack |
| Clock insertion delay | at most 590 ps | 518.5 to 576.3 ps in func, 522.9 to 580.7 ps in shift, at SS | the slice's tree is revision A's | 502.3 to 566.9 ps in func, 504.9 to 569.5 ps in shift, at SS | the slice's tree is revision A's | `make check-clock-tree` |
| Clock skew | at most 100 ps | 57.8 ps in func and in shift at SS; port skew 20.5 ps | the same | 64.6 ps in func and in shift at SS; port skew 12.7 ps | the same | `make check-clock-tree`; sign-off clocks |
| SLVT cells | at most 25% | partition 3.0%, slice 3.3%, flat 3.1% | no cell added | partition 5.5%, slice 8.7%, flat 6.0% | no cell added | `make check-slvt` |
| Size as placed | about 204,000 cells and 96 SRAM macros | macros 12 a partition, 96 flat. Cells at synthesis, placed and routed: partition 29,171, 32,738, 34,731; slice top 25,441, 31,104, 40,197; flat 258,809, 293,008, 318,045 | the same, with 21 spares in use | partition 28,752, 32,556, 34,637; slice top 26,421, 32,602, 44,966; flat 256,437, 293,050, 322,062 | the same, with 21 spares in use | `make cell-census` |
| Slice outline | about 2:1 | 850 x 400 um, 2.125:1, 340,000 um² | the same | the same | the same | sign-off goals |
| Channels between partitions | at most 12 um | 10 um | the same | the same | the same | slice-route-13 |
| Partition | 52% utilisation, ports on the spine edge | 199.92 x 176.04 um (35,194 um²), 52.0% routed, every signal pin on the bottom edge | the same, pins frozen | the same outline and pins, 52.1% routed | the same, pins frozen | sign-off goals and size; `make floorplan-check` |
| Routing layers | partition M1 to M6, slice M1 to M7, M8 and M9 for power | as specified | the same | the same | the same | sign-off routing |
| Static IR drop | at most 2% a rail (0.3% partition, 1.7% slice) | partition 0.22% VDD, 0.21% VSS. Slice 1.31% VDD, 1.55% VSS | partition 0.22% VDD, 0.21% VSS. Slice 1.31% VDD, 1.55% VSS | partition 0.25% VDD, 0.24% VSS. Slice 1.43% VDD, 1.69% VSS | partition 0.25% VDD, 0.24% VSS. Slice 1.43% VDD, 1.69% VSS | sign-off ir |
| Spare cells | at least 2% of cell area, every cell within 30 um | partition 2.83% and 17.6 um, slice 3.08% and 20.8 um | 21 of the partition's 1,456 spares in use, 2.81% free | partition 2.98% and 17.9 um, slice 3.22% and 20.5 um | 21 of the partition's 1,540 spares in use, 2.95% free | `make check-spares` |
| DRC and LVS | no error beyond a stock block's | pass at both levels (the slice's deck on 680 of its 3,400 windows, as sign-off draws them) | pass at both levels (the same 680 windows) | pass at both levels (the slice's deck on 680 of its 3,400 windows) | pass at both levels (the same 680 windows) | sign-off drc and lvs |
| Scan | every chain shifts | every chain of both levels shifts its length | chains unchanged (frozen) | every chain of both levels shifts its length | every chain of both levels shifts its length | `make check-scan` |
| Mutants | at least 85% of 30, 70% of 20 | partition 29/30 and 18/20, slice 28/30 and 18/20 | partition 29/30 and 18/20, slice 28/30 and 18/20 | partition 29/30 and 18/20, slice 28/30 and 18/20 | partition 29/30 and 18/20, slice 28/30 and 18/20 | sign-off mutants |
| Throughput | 8192/LANES cycles per token per head, LANES 2 to 4 | 4,096 cycles at LANES = 2 (and 2,048 at LANES = 4) | the same | the same, at 1.0 GHz | the same, at 1.0 GHz | bench run workload, `make bench-lanes4` |
| Revision B changes | at most 30 gates a change, no change below M1 | -- | 16 spare gates for the rounding and 5 for the flag, no cell moved; no shape differs below M1 in the partition or in the new slice | -- | 16 spare gates for the rounding and 5 for the flag, no cell moved; no shape differs below M1 in the partition or in the new slice | partition-revb-2 and revb-1ghz-layout-1, `make base-layers` |

The size row comes from `make cell-census` on the builds above. Cells are
standard cells less taps, fillers and decaps, as `make check-slvt` counts
them: the routed counts hold the clock tree, hold buffers, repeaters, port
and scan-enable buffers, tie cells and spares. The plan's section "Size as
placed" breaks them down by kind, and the slice top by unit, for release
1.2's layouts.

## Four-lane derivative

The four-lane derivative is the same RTL with the package's `LANES` at 4,
closed at 850 MHz with twice the throughput: a token every 2,048 cycles for
each head. It is built by settings (`make TARGET-lanes4`, the plan's section
"Four-lane derivative") into folders of its own, and its sign-off
configurations are `partition_lanes4` and `slice_lanes4`. Its partition is
built by the first pass's scripts. Its slice is lanes4-slice-route-12, whose
partitions take their clock from a trunk of their own beside the spine's
tree (`flow/slice/partition_clock.tcl`, run record "Four-lane slice: the
partitions' clock trunk"). The figures below come from the `make signoff`
run at commit df813f5, which signed the design off; it built both levels from a clean checkout, ran
both sign-off configurations and `make checks-lanes4` (flat timing, the
clock tree, spares, SLVT, scan, the four-state run and both floorplans), and
from `make cell-census-lanes4` on the same build. No script of the
derivative became unused with route 12.

Open on the derivative:

* The first clock tree, checked before routing on placed parasitics
  (`make check-clock-tree-cts-lanes4`), reads 556.4 to 611.1 ps in func and
  601.3 to 660.2 ps in shift at SS, over 590 ps (`signoff/pending`); the
  routed tree passes.
* The partition's own tree reads 201.7 to 273.5 ps at SS, over its budget of
  260 ps.
* The partition's inputs take 306 hold buffers, and the `col_data` paths
  into the collector 4,034: the repair at global route reads the
  partitions' clock pins earlier against the collector's receive registers
  than the routed slice does.
* The hand-off views of the derivative have not been built.

![The routed four-lane partition: the bank row at the top, the lane band, token buffers and the output stage at the spine edge](doc/images/partition_routed_lanes4.png)

| Target | Specification | Four-lane derivative | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition: SIGNOFF PASS. Slice: SIGNOFF PASS | `make signoff` at df813f5 |
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | partition: setup +68.2 ps, hold +10.0 ps. Slice: setup +56.2 ps, hold +12.6 ps; port skew 17.7 ps. Flat slice: setup +47.9 ps at SS, hold +10.3 ps at FF in both modes | sign-off slack and clocks; `make check-flat-timing-lanes4` |
| Throughput | 8192/LANES cycles per token per head, LANES = 4 | 2,048 cycles at 4 lanes (2,048 x 4 = 8,192) | bench run workload |
| Clock insertion delay | at most 590 ps | 510.3 to 569.8 ps in func, 516.7 to 576.2 ps in shift, at SS | `make check-clock-tree-lanes4` |
| Clock skew | at most 100 ps | 59.5 ps in func and in shift at SS | `make check-clock-tree-lanes4` |
| SLVT cells | at most 25% | partition 2.3%, slice 10.4%, flat 3.2% | `make check-slvt-lanes4` |
| Size | 24,000 cells a partition (ceiling 48,000), 12,000 at the top | partition 36,641 at synthesis and 43,241 routed; slice top 25,502 at synthesis and 41,895 routed; 96 macros | `make cell-census-lanes4`; lanes4-synth-1 |
| Slice outline | at most 369,600 um², 1.9 to 2.2 | 840 x 440 um, 369,600 um², 1.91:1, channels of 10 um | floorplan |
| Partition | 52% utilisation, ports on the spine edge | 199.92 x 186.30 um (37,245 um²) from 18,938 um² measured at the first placement; 52.1% placed, 53.2% routed | lanes4-partition-place-1 and -2, `make floorplan-check-lanes4` |
| Static IR drop | 0.3% partition, 1.7% slice | partition 0.22% VDD, 0.22% VSS; slice 1.22% VDD, 1.17% VSS; 103.2 mW a partition, 832.3 mW the slice | sign-off ir and power |
| Spare cells | at least 2% of cell area, every cell within 30 um | partition 2.54% and 27.3 um, slice 3.27% and 24.2 um | `make check-spares-lanes4` |
| DRC and LVS | no error beyond a stock block's | pass at both levels (the slice's deck on 740 of its 3,696 windows) | sign-off drc and lvs |
| Scan | every chain shifts | every chain of both levels shifts its length (4,840 and 10,752 to 10,753 flops) | `make check-scan-lanes4` |
| Mutants | at least 85% of 30, 70% of 20 | partition 28/30 and 18/20, slice 27/30 and 19/20 | sign-off mutants |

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
and the second slice bench (`tests/slice/`) under sign-off at both levels, synthesizes both levels, runs the four-state
simulation after reset, takes the partition through global placement,
proves its netlist equal to the RTL and checks the floorplan. It also judges
the lock and the design descriptions of the grade's four configurations and
of the four-lane derivative's two. It ends with a line that counts the steps
passed and failed.

Outside CI, `make signoff` builds both levels and both revisions at 850 MHz
and at the 1.0 GHz grade, and both levels of the four-lane derivative, from a
clean checkout to GDS, runs sign-off on the ten configurations
(partition_lanes4, slice_lanes4, partition, slice, partition_revb,
slice_revb, partition_1ghz, slice_1ghz, partition_revb_1ghz,
slice_revb_1ghz) with `--record`, and beside them the project checks of the
derivative and of both revisions of both builds, both base-layer comparisons
and `make check-release-defs`, which compares the partitions' DEF files with
those of release 1.2's release run.
`scripts/signoff_all.sh` sets the order: the builds of the two speeds and the
derivative side by side on their pinned thread counts, then the sign-off runs one at a time,
each slice after its own partition, on all cores but one, and the checks on
that one. Each step writes its log, a timeline and the memory in use into
`build/signoff-logs/`, and the verdicts are printed at the end in a fixed
order. Any target runs at the grade as `TARGET-1ghz` (for example `make
build-slice-1ghz checks-revb-1ghz`), into build folders of its own. On this
machine's 15 cores and 48 GB the builds take 22 minutes, a partition's
sign-off run about 27 minutes and a slice's about 90, so a whole run takes
about ten hours, longer than the machine is held at one time. It therefore
runs in parts: `make signoff SIGNOFF_RESUME=1`, in the same checkout at the
same commit with no file changed, keeps the steps that passed in an earlier
part and runs the rest, and a file `build/signoff-logs/stop` ends a part at
the next step; the steps left are then printed as NOT RUN. The release run is `make signoff SIGNOFF_FLAGS=--release` in a clone that has the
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
| `tests/slice/` | a second slice bench: a core reset inside a token record, then four tokens of the head back to back |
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

Signed off. `make signoff` at commit df813f5 (run record "make signoff at
df813f5" in `runs/`) built every level of both revisions at both speeds and
of the four-lane derivative from a clean checkout to GDS, ECOs included, to
the DEF files of the layouts named above, and gave SIGNOFF PASS in all ten
configurations, with every project check passing (the checks of the
derivative and of both revisions at both speeds, both base-layer
comparisons and `make check-release-defs`): its last line is
`== signoff: 24663 s, failed: none`. The ten configurations take about ten
hours on this machine, longer than it is held at one time, so the run went
in three parts on 2026-12-28 with `SIGNOFF_RESUME=1` on the same build
folder at the same commit, the third in a new clean clone. The 850 MHz
partition's first run in it failed when the machine's disk filled (five
checks ended as errors: no space left on the device) and passed when run
again. Each configuration has also a whole sign-off run of its own on the
same layouts (the sign-off table above).

Since that run, every sign-off configuration gives a second slice bench,
`reset_in_record` (`tests/slice/`), as an extra bench; the RTL and the
layouts are unchanged. Sign-off's function checks with it (bench, coverage
and mutants) passed in all ten configurations (`make check-sources` and
`--only` runs of the other eight, run record "Reset inside a token
record"); the whole sign-off has not been run again with it.

The hand-off views of both revisions
at both speeds were built from these layouts (`make handoff`, run record
"Hand-off views of the new slice layouts"). No script or patch is unused on
the current layouts: revision B's change scripts (`flow/revb/`) run on the
same partitions, and the slice's hold ECO (`flow/slice/eco_hold.tcl`) runs
in every slice build. The open items of the derivative are listed in its
section above, and `signoff/pending` holds the open rows.

Release 1.2 adds revision B of the 1.0 GHz grade to release 1.1 (tag v1.1,
commit fd3838c). Its two changes are made by revision B's change scripts on
the grade's routed partition, which needed no change to serve it (the
rounding script now also prints the registers that it reads): 16 spare gates
for the rounding and 5 for the flag, no cell moved, the clock tree frozen, no
shape changed below M1 at either level. The routed partition is proved equal
to the patched RTL by sign-off's equiv and rtl checks and by the project's
two-step proof, the patched bench passes at 1.0 ns, and the design review's
rows R4-6 and R4-11 are closed.

Weaknesses at the grade: on the new slice layout, sign-off's setup slack is
7.0 ps, flat setup at SS keeps 10.9 ps and flat hold at FF 7.8 ps, the flat
figures on the `res_ready` path to the last merge node's `count[2]`, whose
hold buffers the ECO took back, and the slice keeps 0.1 mV of its drop share
on VSS (1.69% against 1.7%). In revision B
the flag's clear, which reads `rst_n` at the partition's pin, keeps +0.76 ps
of hold at FF in the partition's own run with the port's minimum input delay
at 0 ps, and the change scripts' own timing reports undercount the spare
gates' delays, so sign-off's figures are the ones given. The grade's spares
are 2.98% in the partition (2.95% free after revision B) and 3.22% at the
slice, with every cell within 21 um of one.

At the grade, clock buffers are kept out of the channels beside the token
buffers (two leaf buffers on one rail there dropped 0.32%), the outer
columns' scan inputs come in beside their partitions, the registers that
take `res_ready` are held next to the result pins through global placement,
and setup is repaired on the extracted slice before and after its hold ECO
(run records "Partition at 1.0 GHz", "Slice at 1.0 GHz" and "Slice drop at
1.0 GHz by layer"). The plan's section "Speed grade of 1.0 GHz" derives its
budgets, and the design review's rows R4-1 to R4-14 give the review of them.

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
9.3 ps of margin at SS. `runs/` holds a record of each run that decided
something.

The RTL was frozen at commit 24bdbfb; the slice top's two mends since then
each answer a failing testbench run. An RTL change needs a reason from a
report, a review or a failing test, and CI holds coverage at 90% of lines and
branches at both levels (over 99% now). Mutants at 850 MHz: the partition
catches 29 of 30 and 18 of 20, the slice 28 of 30 and 18 of 20;
`doc/verification.rst` gives each survivor with its reason.

The tools that run each step are listed in `tools/README.rst`.
