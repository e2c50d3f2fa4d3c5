"""Slice GDS with the partition layout merged"""

import argparse
import re
import sys

import klayout.db as db

EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)_")


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    return (float(found.group(1)), float(found.group(2))) if found else None


def def_die(path):
    with open(path) as handle:
        head = handle.read(200000)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    x0, y0, x1, y1 = (int(value) / units for value in corners.groups())
    return x1 - x0, y1 - y0


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="GDS of the routed slice")
    parser.add_argument("--partition", required=True, help="GDS of the routed partition")
    parser.add_argument("--slice-def", required=True, help="final DEF of the slice, for its die")
    parser.add_argument("--partition-lef", required=True, help="abstract of the partition, for its size")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failed = []

    # Read the slice and put the partition's own layout in place of the copy it carries
    layout = db.Layout()
    layout.read(args.slice)
    print(f"gds: read {args.slice}")
    carried = layout.cell("dre_partition")
    carried_box = carried.dbbox() if carried is not None else None
    partition_layout = db.Layout()
    partition_layout.read(args.partition)
    if abs(partition_layout.dbu - layout.dbu) > 1e-12:
        failed.append(f"database units differ ({partition_layout.dbu} against {layout.dbu})")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.partition, options)
    print(f"gds: merged {args.partition}")
    layout.write(args.out)
    print(f"gds: wrote {args.out}")

    # Read the result back and check its hierarchy
    merged = db.Layout()
    merged.read(args.out)
    tops = merged.top_cells()
    if [cell.name for cell in tops] != ["dre_slice"]:
        failed.append(f"top cells {[cell.name for cell in tops]}, expected dre_slice alone")
    top = merged.cell("dre_slice")
    die = def_die(args.slice_def)
    if top is not None:
        box = top.dbbox()
        print(f"gds: dre_slice {box.width():.3f} x {box.height():.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
        if abs(box.width() - die[0]) > 0.01 or abs(box.height() - die[1]) > 0.01:
            failed.append("the slice's extent differs from its die")
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == "dre_partition")
        print(f"gds: {placed} dre_partition instances")
        if placed != 8:
            failed.append(f"{placed} partition instances, expected 8")

    # Check the partition against its abstract and its own GDS
    partition = merged.cell("dre_partition")
    size = lef_size(args.partition_lef, "dre_partition")
    if partition is None or size is None:
        failed.append("no dre_partition cell or no size in the abstract")
    else:
        box = partition.dbbox()
        print(f"gds: dre_partition {box.width():.3f} x {box.height():.3f} um, abstract {size[0]} x {size[1]} um")
        if abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
            failed.append("the partition's extent differs from its abstract")

        # A copy whose extent moved would shift the mirrored partitions of the lower row
        if carried_box is None or carried_box != box:
            failed.append(f"the partition's extent {box} differs from the copy in the slice GDS ({carried_box})")
        source = partition_layout.cell("dre_partition")
        if shape_counts(merged, partition) != shape_counts(partition_layout, source):
            failed.append("the merged partition's shapes differ from its own GDS")
        if partition.child_instances() != source.child_instances():
            failed.append("the merged partition's instances differ from its own GDS")

    # Only the memory macros, which the kit draws as abstracts, may be empty
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    print(f"gds: empty cells {', '.join(empty) if empty else 'none'}")
    unexpected = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    if unexpected:
        failed.append(f"empty cells {', '.join(unexpected)}")

    for reason in failed:
        print(f"gds: {reason}")
    print(f"gds: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
