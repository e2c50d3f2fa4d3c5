#!/usr/bin/env python3
"""SLVT share of the final netlists"""

import argparse
import collections
import os
import re
import sys

MAX_SHARE_PCT = 25.0
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(\w+))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path, demo):
    """Standard cells of a netlist by threshold flavour."""
    counts = collections.Counter()
    for master, flavour in INSTANCE.findall(open(path).read()):
        if PHYSICAL.match(master):
            continue

        # Read every buffer and inverter as SLVT, as a netlist repaired with them would be
        if demo and master.startswith(("BUF", "INV")):
            flavour = "SL"
        counts[flavour] += 1
    return counts


def report(level, counts):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 100.0
    ok = total > 0 and share <= MAX_SHARE_PCT
    print(f"slvt: {level:15s} {total:7d} cells, {counts['SL']:6d} SLVT, share {share:5.1f}% "
          f"(at most {MAX_SHARE_PCT:.0f}%)  {'ok' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final netlists")
    parser.add_argument("--partition", required=True, help="final netlist of the partition")
    parser.add_argument("--slice", required=True, help="final netlist of the slice")
    parser.add_argument("--copies", type=int, default=8, help="partitions placed in the slice")
    parser.add_argument("--demo-fault", action="store_true", help="read buffers and inverters as SLVT to show a failure")
    args = parser.parse_args()
    levels = (("partition", args.partition), ("slice", args.slice))
    missing = [path for _, path in levels if not os.path.exists(path)]
    if missing:
        print(f"slvt: no final netlist at {', '.join(missing)}\nslvt: FAIL")
        return 1
    if args.demo_fault:
        print("slvt: demo fault, every buffer and inverter read as SLVT")

    passed = True
    counts = {}
    for level, path in levels:
        print(f"slvt: reading {path}")
        counts[level] = count_cells(path, args.demo_fault)
        passed = report(level, counts[level]) and passed

    # Count the slice flat, with every copy of the partition
    flat = collections.Counter(counts["slice"])
    for flavour, count in counts["partition"].items():
        flat[flavour] += args.copies * count
    passed = report("slice, flat", flat) and passed
    print(f"slvt: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
