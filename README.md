# ORCAS-DRE

ORCAS-DRE is one slice of a decode accelerator for hybrid language models.
It keeps the delta-rule recurrent state of four attention heads, each a
128 x 128 FP32 matrix, in 96 SRAM macros and updates each head once for
each token, returning the head's output in the same pass. The slice is
built in ASAP7 at 850 MHz from eight copies of one hardened partition and
the spine logic between them.

![The routed slice: eight partitions in two rows either side of the spine, token pins on the west edge, result pins on the east edge, clocks, resets, ring and scan at the south edge](doc/images/slice_routed.png)

## Targets and results

Figures come from the runs named beside them (`runs/runs.csv`, with a record
of each in `runs/`). Revision A's figures are from the whole sign-off runs of
both levels, which ended SIGNOFF PASS: the partition on route
partition-route-5 and the slice on route slice-route-10 (run
slice-signoff-2), each run alone with `signoff run ... --record`
(`runs/signoff.csv`), and from `make checks` on the same layouts. They are
the figures of commit aa21b9b and its layouts. Pictures of both routed
levels are in `doc/images/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | partition: setup +54.5 ps, hold +8.6 ps. Slice: setup +72.2 ps, hold +13.6 ps. Flat slice: setup +49.4 ps at SS, hold +8.9 ps at FF | sign-off, partition-route-5 and slice-signoff-2; `make check-flat-timing`, slice-route-10 |
| Ring and scan clocks | 100 MHz each | met at both levels; flat shift setup +4,743 ps at SS | the same runs |
| Clock uncertainty and OCV | 35 ps setup, 8 ps hold, 5% OCV | in every constraint file, passed by sign-off's sdc check | the same runs, `make early` in CI |
| Token and result streams | 590 ps input, 530 ps output delay | constrained as specified and met | sign-off slack, slice-signoff-2 |
| Register ring | 4.0 ns input and output delay | constrained as specified and met | sign-off slack, slice-signoff-2 |
| Clock insertion delay | at most 590 ps | 527 to 571 ps in func, 540 to 584 ps in shift, at SS | `make check-clock-tree`, slice-route-10 |
| Clock skew | at most 100 ps | 44.3 ps in func and in shift at SS; port registers within 10.2 ps of their mean | `make check-clock-tree`; sign-off clocks, slice-signoff-2 |
| SLVT cells | at most 25% | partition 3.0%, slice 5.1%, flat 3.3% | `make check-slvt` |
| Slice outline | about 2:1 | 850 x 400 um, 2.125:1, 340,000 um² | sign-off goals, slice-signoff-2 |
| Channels between partitions | at most 12 um | 10 um | slice-route-10 |
| Partition | 52% utilisation, ports on the spine edge | 199.92 x 176.04 um (35,194 um²), 52.0% routed, every signal pin on the bottom edge | sign-off, partition-route-5; `make floorplan-check` |
| Routing layers | partition M1 to M6, slice M1 to M7, M8 and M9 for power | as specified | sign-off routing at both levels |
| Static IR drop | at most 2% a rail (0.3% partition, 1.7% slice) | partition 0.22% VDD, 0.21% VSS. Slice 1.31% VDD, 1.55% VSS | sign-off ir, partition-route-5 and slice-signoff-2 |
| Spare cells | at least 2% of cell area, every cell within 30 um | partition 2.83% and 17.6 um, slice 3.18% and 22.3 um | `make check-spares` |
| DRC and LVS | no error beyond a stock block's | both levels pass (the slice's deck on 680 of its 3,400 windows, as sign-off draws them) | sign-off drc and lvs, both runs |
| Scan | every chain shifts | every chain of both levels shifts its length | `make check-scan` |
| Throughput | 8192/LANES cycles per token per head, LANES 2 to 4 | 4,096 cycles at LANES = 2 (and 2,048 at LANES = 4) | bench run workload, `make bench-lanes4` |
| Revision B | at most 30 gates a change, no change below M1 | 16 spare gates for the rounding and 5 for the flag, no cell moved; no shape differs below M1 in the partition or the slice | partition-revb-1, `make base-layers` |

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
line that counts the steps passed and failed. `make signoff` builds both levels from a clean
checkout to GDS and runs the full sign-off, outside CI. Build outputs go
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

Revision A is signed off level by level. The partition's whole sign-off run
on route partition-route-5 and the slice's on route slice-route-10 (run
slice-signoff-2) each ended SIGNOFF PASS, and every project check passes on
those layouts: flat timing in both modes at SS and FF, clock insertion and
skew, spares, SLVT, scan shift through every chain and the four-state run.
These were separate runs, one level at a time, on layouts built from the
committed scripts. `make signoff` from a clean checkout, which rebuilds both
levels and both revisions and runs every configuration in one go, has not
been run: at the present run times it takes about five hours in sequence
(most of it the slice's DRC, about 50 minutes at 12 cores), more than was
left. The release run of 1.0 is therefore open too.

The shift insertion at SS is 584.3 ps against 590 ps, 5.7 ps of margin,
which is the thinnest figure of revision A. It came out 30 ps later than on
route slice-route-9 with the same tree settings, and a rebalanced spine tree
is the next layout work.

Revision B is built by its two scripts on revision A's routed partition
with 16 and 5 spare gates, proved equal to the patched RTL by sign-off's
equiv and rtl checks, and its GDS matches revision A's below M1 at both
levels. It is not signed off: the whole run of its first layout missed
setup by 18 ps on the exception flag's clear, the second layout clears the
flag through the status bits' own reset net, and the items that remain are
listed in `signoff/pending`.

Every open item is listed with its figure and cause in `signoff/pending`,
and `runs/` holds a record of each run that decided something.

The RTL is frozen at commit 24bdbfb. From there on an RTL change needs a
reason from a report, a review or a failing test, and CI holds coverage at
90% of lines and branches at both levels (over 99% now). Mutants: the
partition catches 29 of 30 and 18 of 20, the slice 27 of 30 and 18 of 20;
`doc/verification.rst` gives each survivor with its reason.

The tools that run each step are listed in `tools/README.rst`.
