#!/usr/bin/env python3
"""Rounding incrementer check"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "IQ", "GCLK", "L", "H", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells as (master, name, {pin: net})."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = []
    for master, name, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins)}
        cells.append((master, clean(name), connections))
    return cells


def follow(start, readers):
    """Registers and gate count reached from a net through combinational cells."""
    reached, gates, seen, waiting = set(), 0, set(), [start]
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pins in readers.get(net, []):
            if master.startswith(("DFF", "SDF")):
                reached.add(name)
                continue
            if not master.endswith("_ASAP7_75t_L") and not master.endswith("_ASAP7_75t_SL"):
                continue
            gates += 1
            waiting += [out for pin, out in pins.items() if pin in OUTPUT_PINS]
    return reached, gates


def main():
    parser = argparse.ArgumentParser(description="Find the BF16 rounding incrementer behind its registered tie cell.")
    parser.add_argument("netlist")
    parser.add_argument("--tie", default=r"u_error_scale\.u_round_tie\.u_tie$", help="tie cell instance (regular expression)")
    parser.add_argument("--register", default=r"u_error_scale\.round_up\b", help="increment input register (regular expression)")
    parser.add_argument("--result", default=r"u_error_scale\.error\[(\d+)\]", help="result register bits (regular expression)")
    parser.add_argument("--bits", type=int, default=16)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    print(f"incrementer: {len(cells)} cells in {args.netlist}")

    # Find the tie cell and its net
    ties = [(master, name, pins) for master, name, pins in cells if re.search(args.tie, name)]
    if len(ties) != 1 or not ties[0][0].startswith("TIELO"):
        sys.exit(f"incrementer: FAIL, expected one tie-low cell matching {args.tie}, found {[name for _, name, _ in ties]}")
    tie_net = ties[0][2].get("L")
    print(f"incrementer: tie cell {ties[0][1]} drives net {tie_net}")

    # Index the readers of each net
    readers = {}
    for cell in cells:
        for pin, net in cell[2].items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append(cell)

    # The tie must reach the increment input register and nothing else
    reached, gates = follow(tie_net, readers)
    registers = [cell for cell in cells if cell[1] in reached and re.search(args.register, cell[1])]
    others = sorted(name for name in reached if not re.search(args.register, name))
    print(f"incrementer: tie reaches {len(reached)} registers through {gates} gates")
    if len(registers) != 1 or others:
        sys.exit(f"incrementer: FAIL, the tie must feed one register matching {args.register}; "
                 f"found {[cell[1] for cell in registers]}, and also {others[:4]}")
    master, name, pins = registers[0]
    outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    print(f"incrementer: increment input register {name} ({master}) drives {outputs}")

    # Follow the increment input through the carry chain to the result registers
    reached, gates = set(), 0
    for net in outputs:
        more, count = follow(net, readers)
        reached |= more
        gates += count

    # Every result bit must depend on the increment input
    bits = {int(match[1]) for name in reached if (match := re.search(args.result, name))}
    missing = sorted(set(range(args.bits)) - bits)
    print(f"incrementer: {gates} gates between the register and {len(reached)} registers, {len(bits)} of {args.bits} result bits")
    if missing:
        sys.exit(f"incrementer: FAIL, result bits {missing} do not depend on the increment input")
    print("incrementer: PASS")


if __name__ == "__main__":
    main()
