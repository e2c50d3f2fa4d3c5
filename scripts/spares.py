#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import glob
import os
import re
import sys

import numpy

MIN_SHARE_PCT = 2.0
MAX_DISTANCE_UM = 30.0
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lef_files):
    """Width and height of each standard cell, in um."""
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_cells(def_path, sizes):
    """Placed standard cells as (name, master, centre x, centre y, area)."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, rest in COMPONENT.findall(section):
        placed = PLACED.search(rest)
        if master not in sizes or PHYSICAL.match(master) or not placed:
            continue
        width, height = sizes[master]
        x, y, orient = placed.groups()
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, int(x) / units + width / 2, int(y) / units + height / 2,
                      width * height))
    return cells


def check_level(level, def_path, sizes, demo):
    print(f"spares: {level}, {def_path}")
    cells = read_cells(def_path, sizes)
    spares = [cell for cell in cells if SPARE.match(cell[0])]

    # Drop every cluster of even index, as a flow that lost half its spares would
    if demo:
        dropped = {cell[0] for cell in spares if int(SPARE.match(cell[0]).group(1)) % 2 == 0}
        print(f"spares: demo fault, {len(dropped)} spare cells of the even clusters dropped")
        cells = [cell for cell in cells if cell[0] not in dropped]
        spares = [cell for cell in spares if cell[0] not in dropped]

    # Share of the standard cell area
    total_area = sum(cell[4] for cell in cells)
    spare_area = sum(cell[4] for cell in spares)
    share = 100.0 * spare_area / total_area if total_area else 0.0
    clusters = {SPARE.match(cell[0]).group(1) for cell in spares}
    share_ok = share >= MIN_SHARE_PCT
    print(f"spares: {level:9s} {len(spares)} spare cells in {len(clusters)} clusters, {spare_area:.1f} of "
          f"{total_area:.1f} um2, share {share:.2f}% (at least {MIN_SHARE_PCT}%)  {'ok' if share_ok else 'FAIL'}")

    # Distance from every other cell centre to the nearest spare centre
    others = [cell for cell in cells if not SPARE.match(cell[0])]
    if not spares or not others:
        print(f"spares: {level:9s} no spare cells to measure from  FAIL")
        return False
    spare_xy = numpy.array([(cell[2], cell[3]) for cell in spares])
    worst = (0.0, "")
    over = 0
    for start in range(0, len(others), 4096):
        chunk = others[start:start + 4096]
        xy = numpy.array([(cell[2], cell[3]) for cell in chunk])
        nearest = numpy.sqrt(((xy[:, None, :] - spare_xy[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        over += int((nearest > MAX_DISTANCE_UM).sum())
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), chunk[index][0])
    distance_ok = over == 0
    print(f"spares: {level:9s} {len(others)} cells, farthest {worst[0]:.1f} um from a spare ({worst[1]}), "
          f"{over} beyond {MAX_DISTANCE_UM:.0f} um  {'ok' if distance_ok else 'FAIL'}")
    return share_ok and distance_ok


def main():
    parser = argparse.ArgumentParser(description="Spare cell share and reach on the final layouts")
    parser.add_argument("--partition", required=True, help="final DEF of the partition")
    parser.add_argument("--slice", required=True, help="final DEF of the slice")
    parser.add_argument("--demo-fault", action="store_true", help="drop half the spare clusters to show a failure")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_sizes(sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    levels = (("partition", args.partition), ("slice", args.slice))
    missing = [path for _, path in levels if not os.path.exists(path)]
    if missing:
        print(f"spares: no final DEF at {', '.join(missing)}\nspares: FAIL")
        return 1
    passed = True
    for level, path in levels:
        passed = check_level(level, path, sizes, args.demo_fault) and passed
    print(f"spares: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
