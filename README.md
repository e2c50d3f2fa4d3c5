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
partition-route-5 and the slice on route slice-route-11 (run
slice-signoff-3), each run alone with `signoff run ... --record`
(`runs/signoff.csv`), and from `make checks` on the same layouts. Both
layouts were built from a clean clone (commits c763924 and 59b4df0), whose
scripts, constraints and RTL are those of this commit but for a comment. Pictures of both routed
levels are in `doc/images/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | partition: setup +54.5 ps, hold +8.6 ps. Slice: setup +76.7 ps, hold +13.7 ps. Flat slice: setup +49.4 ps at SS, hold +8.9 ps at FF | sign-off, partition-route-5 and slice-signoff-3; `make check-flat-timing`, slice-route-11 |
| Ring and scan clocks | 100 MHz each | met at both levels; flat shift setup +4,729 ps at SS | the same runs |
| Clock uncertainty and OCV | 35 ps setup, 8 ps hold, 5% OCV | in every constraint file, passed by sign-off's sdc check | the same runs, `make early` in CI |
| Token and result streams | 590 ps input, 530 ps output delay | constrained as specified and met | sign-off slack, slice-signoff-3 |
| Register ring | 4.0 ns input and output delay | constrained as specified and met | sign-off slack, slice-signoff-3 |
| Clock insertion delay | at most 590 ps | 517 to 566 ps in func, 518 to 577 ps in shift, at SS | `make check-clock-tree`, slice-route-11 |
| Clock skew | at most 100 ps | 49.5 ps in func and 59.1 ps in shift at SS | `make check-clock-tree`, slice-route-11; sign-off clocks, slice-signoff-3 |
| SLVT cells | at most 25% | partition 3.0%, slice 6.8%, flat 3.5% | `make check-slvt` |
| Slice outline | about 2:1 | 850 x 400 um, 2.125:1, 340,000 um² | sign-off goals, slice-signoff-3 |
| Channels between partitions | at most 12 um | 10 um | slice-route-11 |
| Partition | 52% utilisation, ports on the spine edge | 199.92 x 176.04 um (35,194 um²), 52.0% routed, every signal pin on the bottom edge | sign-off, partition-route-5; `make floorplan-check` |
| Routing layers | partition M1 to M6, slice M1 to M7, M8 and M9 for power | as specified | sign-off routing at both levels |
| Static IR drop | at most 2% a rail (0.3% partition, 1.7% slice) | partition 0.22% VDD, 0.21% VSS. Slice 1.31% VDD, 1.55% VSS | sign-off ir, partition-route-5 and slice-signoff-3 |
| Spare cells | at least 2% of cell area, every cell within 30 um | partition 2.83% and 17.6 um, slice 3.00% and 21.2 um | `make check-spares` |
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
on route partition-route-5 and the slice's on route slice-route-11 (run
slice-signoff-3) each ended SIGNOFF PASS, and every project check passes on
those layouts: flat timing in both modes at SS and FF, clock insertion and
skew, spares, SLVT, scan shift through every chain and the four-state run.
Both layouts were rebuilt from a clean clone of the repository. The runs were
made one configuration at a time. `make signoff` from a clean checkout,
which rebuilds both levels and both revisions and runs every configuration in
one go, has not been run whole: in sequence it takes about five hours, most
of it in the slice's DRC. The release run of 1.0 is therefore open too.

An earlier slice layout, route slice-route-10, also passed its whole run, but
its netlist had been synthesized against the partition's view from before the
reshape, so it cannot be rebuilt from the repository (`runs/slice-route-11.rst`).

Revision B is built by its two scripts on revision A's routed partition
with 16 and 5 spare gates, proved equal to the patched RTL by sign-off's
equiv and rtl checks, and its GDS matches revision A's below M1 at both
levels. The partition's revision B configuration ended SIGNOFF PASS
(partition-revb-signoff-2). The slice's revision B configuration has passed
its single checks but has had no whole run.

Every open item is listed with its figure and cause in `signoff/pending`,
and `runs/` holds a record of each run that decided something.

The RTL is frozen at commit 24bdbfb. From there on an RTL change needs a
reason from a report, a review or a failing test, and CI holds coverage at
90% of lines and branches at both levels (over 99% now). Mutants: the
partition catches 29 of 30 and 18 of 20, the slice 27 of 30 and 18 of 20;
`doc/verification.rst` gives each survivor with its reason.

The tools that run each step are listed in `tools/README.rst`.
