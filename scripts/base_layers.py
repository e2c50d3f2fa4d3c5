#!/usr/bin/env python3
"""Base-layer comparison of two GDS files"""

import argparse
import sys

import klayout.db as db

# Layers below M1 in the ASAP7 layer map, by GDS layer number
BASE_LAYERS = {
    1: "well",
    2: "fin",
    3: "psub",
    7: "gate",
    8: "dummy",
    10: "gcut",
    11: "active",
    12: "nselect",
    13: "pselect",
    16: "LIG",
    17: "LISD",
    18: "V0",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAMDRC",
    100: "boundary",
    110: "SRAMVT",
}

# Every standard cell draws these, so a file without them has lost its cells
REQUIRED = {(2, 0), (7, 0), (11, 0), (16, 0), (17, 0), (18, 0)}


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"base-layers: cannot read {path}: {error}")
        return None
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"base-layers: {path} has {len(tops)} top cells, expected one")
        return None
    print(f"base-layers: read {path}, top cell {tops[0].name}, {layout.cells()} cells, dbu {layout.dbu}")
    return layout


def base_layer_indexes(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS:
            found[(info.layer, info.datatype)] = index
    return found


def flat_region(layout, index):
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merged_semantics = False
    return region


def move_one_cell(layout, out_path):
    """Shift the first standard cell instance of the top cell by one fin pitch and write the file."""
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) and not name.startswith(("FILLER", "TAPCELL")):
            step = int(round(0.054 / layout.dbu))
            instance.transform(db.Trans(step, 0))
            layout.write(out_path)
            print(f"base-layers: demo fault, one {name} moved by 0.054 um in x, written to {out_path}")
            return True
    print("base-layers: demo fault, no standard cell instance found to move")
    return False


def compare(name, path_a, path_b, demo_out):
    print(f"base-layers: {name}: {path_a} against {path_b}")
    layout_a = read(path_a)
    layout_b = read(path_b)
    if layout_a is None or layout_b is None:
        print(f"base-layers: {name}: FAIL")
        return False

    # Build the faulty file from B and compare against that
    if demo_out:
        if not move_one_cell(layout_b, demo_out):
            print(f"base-layers: {name}: FAIL")
            return False
        layout_b = read(demo_out)
        if layout_b is None:
            print(f"base-layers: {name}: FAIL")
            return False

    passed = True
    if layout_a.top_cell().name != layout_b.top_cell().name or abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print(f"base-layers: {name}: top cells or units differ")
        passed = False

    # Every base layer of either file, and the ones that a layout must have
    layers_a = base_layer_indexes(layout_a)
    layers_b = base_layer_indexes(layout_b)
    for key in sorted(REQUIRED - set(layers_a) | REQUIRED - set(layers_b)):
        print(f"base-layers: {name}: layer {key[0]}/{key[1]} missing")
        passed = False

    print(f"base-layers: {'layer':>16s} {'A shapes':>10s} {'B shapes':>10s} {'A only':>8s} {'B only':>8s}")
    for key in sorted(set(layers_a) | set(layers_b)):
        label = f"{key[0]}/{key[1]} {BASE_LAYERS[key[0]]}"
        region_a = flat_region(layout_a, layers_a[key]) if key in layers_a else db.Region()
        region_b = flat_region(layout_b, layers_b[key]) if key in layers_b else db.Region()
        region_a.merged_semantics = False
        region_b.merged_semantics = False
        count_a = region_a.count()
        count_b = region_b.count()

        # Shape for shape in both directions, so that a duplicate counts too
        only_a = region_a.not_in(region_b).count()
        only_b = region_b.not_in(region_a).count()
        same = count_a == count_b and only_a == 0 and only_b == 0
        if key in REQUIRED and count_a == 0:
            same = False
        print(f"base-layers: {label:>16s} {count_a:10d} {count_b:10d} {only_a:8d} {only_b:8d}  {'ok' if same else 'DIFFERS'}")
        passed = passed and same

    print(f"base-layers: {name}: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Compare the layers below M1 of GDS pairs, flattened, shape for shape")
    parser.add_argument("--pair", nargs=3, action="append", metavar=("NAME", "GDS_A", "GDS_B"), required=True,
                        help="a level's name, its revision A GDS and its revision B GDS")
    parser.add_argument("--demo-fault", metavar="OUT_GDS",
                        help="write a copy of the first pair's B file with one cell moved, and compare against it")
    args = parser.parse_args()

    passed = True
    for number, (name, path_a, path_b) in enumerate(args.pair):
        demo_out = args.demo_fault if number == 0 else None
        passed = compare(name, path_a, path_b, demo_out) and passed
        if args.demo_fault:
            break
    print(f"base-layers: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
