#!/usr/bin/env python3
"""Hold buffers by path"""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_def(path):
    """Masters and pin connections of a routed DEF."""
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
    nets = {}
    pins = collections.defaultdict(list)
    for block in text[text.index("\nNETS"):text.index("END NETS")].split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        nets[name.group(1)] = connections
        for inst, pin in connections:
            pins[inst].append((pin, name.group(1)))
    return masters, nets, pins


def read_block_outputs(paths):
    """Output pins of each hardened block, from its LEF."""
    outputs = collections.defaultdict(set)
    for path in paths:
        print(f"hold buffers: reading {path}")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF of the level")
    parser.add_argument("--block-lef", action="append", default=[],
                        help="LEF of a hardened block in the level, for its pin directions")
    args = parser.parse_args()
    print(f"hold buffers: reading {args.def_path}")
    masters, nets, pins = read_def(args.def_path)
    block_outputs = read_block_outputs(args.block_lef)

    def is_register(inst):
        return masters.get(inst, "").startswith(("SDFH", "DFF"))

    def is_block_output(inst, pin):
        return pin in block_outputs.get(masters.get(inst, ""), ())

    def is_buffer(inst):
        return inst.startswith("hold") or (re.match(r"(BUF|HB|INV)", masters.get(inst, ""))
                                          and not inst.startswith("clkbuf"))

    def output(inst):
        return next((net for pin, net in pins[inst] if pin in OUTPUTS), None)

    def input_net(inst):
        return next((net for pin, net in pins[inst] if pin == "A"), None)

    def source(net):
        """Walk back through buffers to the port or cell that drives a net."""
        for _ in range(40):
            driver = next(((inst, pin) for inst, pin in nets.get(net, [])
                           if inst == "PIN" or pin in OUTPUTS or is_block_output(inst, pin)), None)
            if driver is None:
                return "undriven"
            inst, pin = driver
            if inst == "PIN":
                return "port " + re.sub(r"\[\d+\]", "", pin)
            if is_block_output(inst, pin):
                return masters[inst] + " " + re.sub(r"\[\d+\]", "", pin)
            if is_buffer(inst) and input_net(inst):
                net = input_net(inst)
                continue
            if masters.get(inst, "").startswith("fake"):
                return "macro"
            return "register" if is_register(inst) else "logic"
        return "buffer chain"

    def sinks(net):
        """Walk forward through buffers to the pins that a net reaches."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    found.add("port")
                elif pin in OUTPUTS or is_block_output(inst, pin):
                    continue
                elif masters.get(inst) in block_outputs:
                    found.add(masters[inst] + " " + re.sub(r"\[\d+\]", "", pin))
                elif is_buffer(inst):
                    stack.append(output(inst))
                elif is_register(inst):
                    found.add("register " + pin)
                elif masters.get(inst, "").startswith("fake"):
                    found.add(masters[inst])
                else:
                    found.add("logic")
        return ", ".join(sorted(found))

    holds = [inst for inst in masters if inst.startswith("hold")]
    paths = collections.Counter((source(input_net(inst)), sinks(output(inst))) for inst in holds)
    print(f"hold buffers: {len(holds)} in all")
    print(f"{'count':>6}  {'from':<24} to")
    for (start, end), count in paths.most_common():
        print(f"{count:>6}  {start:<24} {end}")
    return 0 if holds else 1


if __name__ == "__main__":
    sys.exit(main())
