# ORCAS-DRE

ORCAS-DRE is one slice of a decode accelerator for hybrid language models.
It keeps the delta-rule recurrent state of four attention heads, each a
128 x 128 FP32 matrix, in 96 SRAM macros and updates each head once for
each token, returning the head's output in the same pass. The slice is
built in ASAP7 at 850 MHz from eight copies of one hardened partition and
the spine logic between them.

![The routed slice: eight partitions in two rows either side of the spine, token pins on the west edge, result pins on the east edge, clocks, resets, ring and scan at the south edge](doc/images/slice_routed.png)

## Targets and results

Figures come from the release run of 1.0: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone at commit 64daf1e, which built
both levels and both revisions from nothing, ran `signoff run --release` on
the four configurations (partition, slice, partition_revb, slice_revb) one
after the other, then `make checks` and `make base-layers`; `make handoff`
ran on the same build. Its record is "Release run of 1.0" in `runs/`. The
commits after 64daf1e change only documents and run records. The release
build's DEF files equal byte for byte those of routes partition-route-5 and
slice-route-11 and of revision B's layout partition-revb-2. Pictures of both
routed levels are in `doc/images/`.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | partition and slice: SIGNOFF PASS | partition and slice: SIGNOFF PASS | release run |
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | partition: setup +54.5 ps, hold +8.6 ps. Slice: setup +76.7 ps, hold +13.7 ps. Flat slice: setup +49.4 ps at SS, hold +8.9 ps at FF | partition: setup +25.7 ps, hold +8.6 ps. Slice: setup +76.7 ps, hold +13.7 ps. Flat slice: setup +49.4 ps at SS, hold +8.9 ps at FF | sign-off slack; `make check-flat-timing` |
| Ring and scan clocks | 100 MHz each | met at both levels; flat shift setup +4,729 ps at SS | the same | the same runs |
| Clock uncertainty and OCV | 35 ps setup, 8 ps hold, 5% OCV | in every constraint file, passed by sign-off's sdc check | the same files | sign-off sdc |
| Token and result streams | 590 ps input, 530 ps output delay | constrained as specified and met | the same | sign-off slack |
| Register ring | 4.0 ns input and output delay | constrained as specified and met | the same | sign-off slack |
| Clock insertion delay | at most 590 ps | 517 to 566 ps in func, 518 to 577 ps in shift, at SS | the tree is frozen: no change | `make check-clock-tree`; sign-off frozen |
| Clock skew | at most 100 ps | 49.5 ps in func and 59.1 ps in shift at SS | no change | `make check-clock-tree`; sign-off clocks |
| SLVT cells | at most 25% | partition 3.0%, slice 6.8%, flat 3.5% | no cell added | `make check-slvt` |
| Slice outline | about 2:1 | 850 x 400 um, 2.125:1, 340,000 um² | the same | sign-off goals |
| Channels between partitions | at most 12 um | 10 um | the same | slice-route-11 |
| Partition | 52% utilisation, ports on the spine edge | 199.92 x 176.04 um (35,194 um²), 52.0% routed, every signal pin on the bottom edge | the same, pins frozen | sign-off goals and size; `make floorplan-check` |
| Routing layers | partition M1 to M6, slice M1 to M7, M8 and M9 for power | as specified | the same | sign-off routing |
| Static IR drop | at most 2% a rail (0.3% partition, 1.7% slice) | partition 0.22% VDD, 0.21% VSS. Slice 1.31% VDD, 1.55% VSS | partition 0.22% VDD, 0.21% VSS. Slice 1.31% VDD, 1.55% VSS | sign-off ir |
| Spare cells | at least 2% of cell area, every cell within 30 um | partition 2.83% and 17.6 um, slice 3.00% and 21.2 um | 21 of the partition's 1,456 spares in use, 2.81% free | `make check-spares`, `make handoff` |
| DRC and LVS | no error beyond a stock block's | pass at both levels (the slice's deck on 680 of its 3,400 windows, as sign-off draws them) | pass at both levels (the slice's deck on 680 of its 3,400 windows) | sign-off drc and lvs |
| Scan | every chain shifts | every chain of both levels shifts its length | chains unchanged (frozen) | `make check-scan` |
| Mutants | at least 85% of 30, 70% of 20 | partition 29/30 and 18/20, slice 27/30 and 18/20 | partition 29/30 and 18/20, slice 27/30 and 18/20 | sign-off mutants |
| Throughput | 8192/LANES cycles per token per head, LANES 2 to 4 | 4,096 cycles at LANES = 2 (and 2,048 at LANES = 4) | the same | bench run workload, `make bench-lanes4` |
| Revision B changes | at most 30 gates a change, no change below M1 | -- | 16 spare gates for the rounding and 5 for the flag, no cell moved; no shape differs below M1 in the partition or the slice | partition-revb-2, `make base-layers` |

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
proves its netlist equal to the RTL and checks the floorplan. It ends with a
line that counts the steps passed and failed.

Outside CI, `make signoff` builds both levels and both revisions from a clean
checkout to GDS, runs sign-off on the four configurations with `--record`,
then the project checks and the base-layer comparison; it takes about two
hours and a half at `SIGNOFF_CORES=11`. The release run is `make signoff
SIGNOFF_FLAGS=--release`, which compares each configuration's figures with
`runs/signoff.csv` instead of writing them. `make handoff` then builds the
hand-off views of both revisions into `build/handoff/`. Build outputs go
under `build/` and are not committed.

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

Release 1.0 is made at commit 64daf1e (tag v1.0). Its release run (`make signoff
SIGNOFF_FLAGS=--release` in a fresh clone, recorded as "Release run of 1.0"
in `runs/`) built both levels and both revisions from nothing and ended
SIGNOFF PASS in all four configurations: revision A's partition and slice,
and revision B's partition and slice. Every project check passed on that build: flat timing in both modes at SS and FF, clock
insertion and skew, spares, SLVT, scan shift through every chain, the
four-state run, and the base-layer comparison of the two revisions at both
levels. `make handoff` built every hand-off view of both revisions from the
same build.

Two attempts came before it. The first ran no configuration, since `make
signoff` passed `--record` together with `--release`, which sign-off refuses;
the Makefile now leaves `--record` out of a release run. Revision B's slice
then had no figures in `runs/signoff.csv` to be compared with; its first
record came from a build in which no run of revision B's partition had been
made, so that the partition's power was not counted, and was written again
once it had been (the same record).

An earlier slice layout, route slice-route-10, also passed its whole run, but
its netlist had been synthesized against the partition's view from before the
reshape, so it cannot be rebuilt from the repository (the run record "Slice
route 11: the slice rebuilt from a clean checkout" in `runs/`).

Revision B is built by its two scripts on revision A's routed partition
with 16 and 5 spare gates, proved equal to the patched RTL by sign-off's
equiv and rtl checks, and its GDS matches revision A's below M1 at both
levels. The project's own equivalence run of the revision B netlist directly
against the patched RTL does not decide within its 20 minutes; it proves in
two steps through the patched RTL's synthesis (`make equiv-partition-revb`).

`signoff/pending` lists no open item. What sign-off leaves out or estimates
is stated in its notes and in the known limits of `doc/release.rst`: the
state banks and token buffers are kit macros with a typical timing view only
and no layout, so figures through them are estimates; the slice's DRC deck
runs on 680 of the die's 3,400 windows, as sign-off draws them; the rtl
check rests 93 of the partition's and 161 of the slice's compare points on
random simulation rather than proof; the shift insertion delay keeps 13.3 ps
of margin at SS. `runs/` holds a record of each run that decided something.

The RTL is frozen at commit 24bdbfb. From there on an RTL change needs a
reason from a report, a review or a failing test, and CI holds coverage at
90% of lines and branches at both levels (over 99% now). Mutants: the
partition catches 29 of 30 and 18 of 20, the slice 27 of 30 and 18 of 20;
`doc/verification.rst` gives each survivor with its reason.

The tools that run each step are listed in `tools/README.rst`.
