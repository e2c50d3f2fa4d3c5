#!/usr/bin/env python3
"""Cell census by level, stage and kind"""

import argparse
import collections
import os
import re
import sys
import time

ASAP7 = "_ASAP7_75t_"
# Output pins of the ASAP7 cells
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNTH_NAME = re.compile(r"^_\d+_$")

LEVELS = {
    "partition": {"design": "dre_partition", "final": "base/6_final"},
    "slice": {"design": "dre_slice", "final": "eco/6_final"},
}

# Stages as (key, heading, DEF under the level's results, lineage before it)
# The placed design that the flow reports is a branch, because the clock tree
# starts from 3_place and not from the timing repair after it.
STAGES = [
    ("synthesis", "synthesis", None, []),
    ("place", "3_place", "base/3_place", ["synthesis"]),
    ("placed", "placed", "base/3_6_place_repair_timing", ["synthesis", "place"]),
    ("clock_tree", "clock tree", "base/4_cts", ["synthesis", "place"]),
    ("routed", "routed", "base/6_final", ["synthesis", "place", "clock_tree"]),
    ("final", "final", None, ["synthesis", "place", "clock_tree", "routed"]),
]
ORIGIN = {
    "place": "placement",
    "placed": "placement repair",
    "clock_tree": "after the clock tree",
    "routed": "after routing",
    "final": "hold ECO",
}

# Flow-made cells by name, ahead of any rule by connectivity
FLOW_NAMES = [
    ("spare", re.compile(r"^spare_\d+_(\d+|tie)$")),
    ("lockup", re.compile(r"^scan_lockup_\d+$")),
    ("scan_out", re.compile(r"^scan_out_\d+_buffer$")),
    ("scan_en", re.compile(r"^scan_en_tree_\d+_\d+$")),
    ("clock", re.compile(r"^(clkbuf_|clkload|ring_clock_delay_\d+$)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|fanout)\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
]

KINDS = [
    ("macro", "SRAM macros"),
    ("block", "partitions"),
    ("register", "registers from synthesis"),
    ("logic", "logic from synthesis"),
    ("remap", "logic rebuilt by repair"),
    ("tie", "tie cells"),
    ("port", "port buffers"),
    ("scan_en", "scan-enable tree"),
    ("lockup", "scan lockup latches"),
    ("scan_out", "scan output buffers"),
    ("repair", "repair buffers"),
    ("hold", "hold buffers"),
    ("clock", "clock tree"),
    ("spare", "spare cells"),
    ("tap", "taps and row ends"),
    ("filler", "fillers and decaps"),
    ("other", "other"),
]
CLOCK_PARTS = ["tree buffers", "ring balance delay", "other buffers on clock nets"]


def part_of(kind, instance, origin):
    """Share of a kind that a table row splits out, if any."""
    if kind in ("repair", "hold"):
        return origin
    if kind == "clock":
        if instance.startswith(("clkbuf_", "clkload")):
            return CLOCK_PARTS[0]
        if instance.startswith("ring_clock_delay_"):
            return CLOCK_PARTS[1]
        return CLOCK_PARTS[2]
    return None


PARTS = {"repair": list(ORIGIN.values()), "hold": list(ORIGIN.values()), "clock": CLOCK_PARTS}


def progress(message):
    print(f"census: {message}", file=sys.stderr, flush=True)


class Design:
    """Cells, ports and nets of one level at one stage."""

    def __init__(self):
        self.masters = {}
        self.physical = collections.Counter()
        self.ports = {}
        self.nets = {}


def physical_kind(master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "filler"
    return None


def read_def(path):
    """Components, port directions and net connections of a DEF file."""
    design = Design()
    section = None
    statement = []
    collecting = True
    with open(path) as lines:
        for line in lines:
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END "):
                section = None
                continue

            # Keep a net's connections and skip its wiring
            tokens = line.split()
            if collecting:
                if section == "NETS" and "+" in tokens:
                    statement += tokens[:tokens.index("+")]
                    collecting = False
                else:
                    statement += tokens
            if not line.rstrip().endswith(";"):
                continue
            collecting = True
            words, statement = statement, []
            if not words or words[0] != "-":
                continue

            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                master = words[2]
                kind = physical_kind(master)
                if kind:
                    design.physical[kind] += 1
                else:
                    design.masters[name] = master
            elif section == "PINS":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                design.ports[name] = direction
            elif section == "NETS":
                terms = []
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    instance, pin = words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")
                    terms.append(("port" if instance == "PIN" else instance, pin))
                    index += 4
                design.nets[name] = terms
    return design


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_netlist(path):
    """Cells, ports and nets of a synthesized netlist."""
    design = Design()
    instance = None
    with open(path) as lines:
        for line in lines:
            port = PORT.match(line)
            if port:
                direction, high, low, name = port.groups()
                direction = direction.upper()
                if high is None:
                    design.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        design.ports[f"{name}[{bit}]"] = direction
                continue
            header = INSTANCE.match(line)
            if header and header.group(1) not in ("module", "input", "output", "wire"):
                instance = header.group(2).lstrip("\\")
                design.masters[instance] = header.group(1)
                continue
            if instance is None:
                continue
            connection = CONNECTION.match(line.strip())
            if connection:
                pin, expression = connection.groups()
                for net in expression.strip("{} ").split(","):
                    net = net.strip().lstrip("\\").replace(" ", "")
                    if net and "'" not in net:
                        design.nets.setdefault(net, []).append((instance, pin))
            elif line.strip().startswith(");"):
                instance = None

    # Join the port bits to their nets
    for name in design.ports:
        if name in design.nets:
            design.nets[name].append(("port", name))
    return design


def count_netlist(path):
    """Standard cells of a netlist, less taps, fillers and decaps."""
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z]\w*" + ASAP7 + r"\w+)\s+\S+\s*\(", re.M)
    for master in pattern.findall(open(path).read()):
        if not physical_kind(master):
            count += 1
    return count


class Graph:
    """Drivers and loads of every net, with cells as nodes."""

    def __init__(self, design):
        self.design = design
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, terms in design.nets.items():
            driver = None
            for instance, pin in terms:
                if instance == "port":
                    if design.ports.get(pin, "INPUT") == "INPUT":
                        driver = ("port", pin)
                elif ASAP7 in design.masters.get(instance, "") and pin in OUTPUT_PINS:
                    driver = (instance, pin)
            if driver is None:
                blocks = [(instance, pin) for instance, pin in terms
                          if instance != "port" and ASAP7 not in design.masters.get(instance, ASAP7)]
                if len(blocks) == 1:
                    driver = blocks[0]
            if driver is None:
                continue
            self.driver[net] = driver
            if driver[0] != "port":
                self.outputs[driver[0]].append(net)
            for term in terms:
                if term == driver:
                    continue
                self.loads[net].append(term)
                if term[0] != "port":
                    self.inputs[term[0]].append(net)

    def trace(self, roots, passes):
        """Cells reached forward from the root nets through cells that pass."""
        reached = set()
        queue = list(roots)
        while queue:
            net = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port" or instance in reached or not passes(instance, pin):
                    continue
                reached.add(instance)
                queue.extend(self.outputs.get(instance, []))
        return reached


def classify(design, graph, synthesized, clock_ports):
    """Kind of every cell, by name, master and connectivity."""
    kinds = {}
    masters = design.masters

    # Mark the buffers of the scan enable net and of the clock nets
    def is_buffer(instance, pin):
        return bool(BUFFER.match(masters.get(instance, "")))

    def clock_passes(instance, pin):
        master = masters.get(instance, "")
        return bool(BUFFER.match(master)) or master.startswith("ICG") or "clock_mux" in instance

    scan_enable = graph.trace([net for net, terms in design.nets.items() if ("port", "scan_en") in terms], is_buffer)
    clock_roots = [net for net, terms in design.nets.items() if any(("port", port) in terms for port in clock_ports)]
    clock_path = {instance for instance in graph.trace(clock_roots, clock_passes)
                  if BUFFER.match(masters.get(instance, ""))}

    for instance, master in masters.items():
        kind = None
        if ASAP7 not in master:
            kind = "block" if master.startswith("dre_") else "macro"
        else:
            for flow_kind, pattern in FLOW_NAMES:
                if pattern.match(instance):
                    kind = flow_kind
                    break
            if kind in ("repair", "remap", None) and instance in scan_enable and instance not in synthesized:
                kind = "scan_en"
            elif kind in ("repair", "remap", None) and instance in clock_path and instance not in synthesized:
                kind = "clock"
            elif kind is None and master.startswith(("TIEHI", "TIELO")):
                kind = "tie"
            elif kind is None and instance in synthesized:
                kind = "register" if REGISTER.match(master) else "logic"
        kinds[instance] = kind or "other"
    return kinds


def origins(name, stage_key, lineage, present):
    """Stage at which a flow cell was added, along the stage's lineage."""
    origin = stage_key
    for earlier in reversed(lineage):
        if earlier not in present or name not in present[earlier]:
            break
        origin = earlier
    return ORIGIN.get(origin, origin)


# Units of the slice top by instance name
SLICE_UNITS = ["distributor", "collector", "ring", "spine pipeline", "spine clocks and resets"]
PARTITIONS, PORTS, SCAN, CLOCK = "partition pins", "slice ports", "scan chain", "clock pins"
LABELS = SLICE_UNITS + [PARTITIONS, PORTS, SCAN, CLOCK]
BIT = {label: 1 << index for index, label in enumerate(LABELS)}
UNIT_MASK = sum(BIT[unit] for unit in SLICE_UNITS)


def slice_unit(name):
    first = name.split(".")[0]
    if first == "u_distributor":
        return "distributor"
    if first == "u_collector":
        return "collector"
    if first == "u_ring":
        return "ring"
    if re.match(r"^(bc_near|bc_far|ready_near|ready_middle|cfg_enable)", first):
        return "spine pipeline"
    if re.match(r"^(u_\w*clock_mux|u_\w*reset\w*)$", first) or re.match(r"^g_part\[\d+\]\.u_reset\.", name):
        return "spine clocks and resets"
    return None


def cone_masks(graph, kinds, endpoints):
    """Labels reached forward (fan-out) and backward (fan-in) from each cell."""
    masters = graph.design.masters

    def load_mask(instance, pin):
        if instance == "port":
            return BIT[PORTS]
        if pin == "CLK" or kinds.get(instance) == "clock":
            return BIT[CLOCK]
        if pin in ("SI", "SE") or kinds.get(instance) in ("lockup", "scan_en"):
            return BIT[SCAN]
        if instance in endpoints:
            return BIT[endpoints[instance]]
        if kinds.get(instance) == "block":
            return BIT[PARTITIONS]
        return None

    def driver_mask(driver):
        instance = driver[0]
        if instance == "port":
            return BIT[PORTS]
        if instance in endpoints:
            return BIT[endpoints[instance]]
        if kinds.get(instance) == "block":
            return BIT[PARTITIONS]
        if kinds.get(instance) in ("tie", "spare", "lockup", "clock"):
            return 0
        return None

    def walk(start, neighbours, memo):
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if instance in memo and not done:
                continue
            if done:
                mask = 0
                for kind, value in neighbours(instance):
                    mask |= value if kind == "mask" else memo.get(value, 0)
                memo[instance] = mask
                continue
            memo[instance] = 0
            stack.append((instance, True))
            for kind, value in neighbours(instance):
                if kind == "cell" and value not in memo:
                    stack.append((value, False))

    def forward(instance):
        for net in graph.outputs.get(instance, []):
            for load, pin in graph.loads.get(net, []):
                mask = load_mask(load, pin)
                yield ("mask", mask) if mask is not None else ("cell", load)

    def backward(instance):
        for net in graph.inputs.get(instance, []):
            driver = graph.driver.get(net)
            if driver is None:
                continue
            mask = driver_mask(driver)
            yield ("mask", mask) if mask is not None else ("cell", driver[0])

    fan_out, fan_in = {}, {}
    for instance in masters:
        if instance in endpoints or kinds.get(instance) in ("block", "macro", "tap", "filler"):
            continue
        walk(instance, forward, fan_out)
        walk(instance, backward, fan_in)
    return fan_out, fan_in


def single_unit(mask):
    units = [unit for unit in SLICE_UNITS if mask & BIT[unit]]
    return units[0] if len(units) == 1 else None


def describe(mask):
    labels = [label for label in LABELS if mask & BIT[label]]
    if not labels:
        return "nothing"
    if len(labels) > 1:
        return ", ".join(labels[:-1]) + " and " + labels[-1]
    return labels[0]


def attribute_units(graph, kinds, added):
    """Slice top cells by unit, with the path of each added buffer."""
    endpoints = {}
    for instance, kind in kinds.items():
        if kind in ("register", "logic") and not SYNTH_NAME.match(instance):
            unit = slice_unit(instance)
            if unit:
                endpoints[instance] = unit
    fan_out, fan_in = cone_masks(graph, kinds, endpoints)

    units = collections.Counter()
    paths = collections.defaultdict(collections.Counter)
    methods = collections.Counter()
    for instance, kind in kinds.items():
        if kind in ("register", "logic", "remap"):
            column = "registers" if kind == "register" else "logic"
            if instance in endpoints:
                units[(endpoints[instance], column)] += 1
                methods["name"] += 1
                continue
            unit = single_unit(fan_out.get(instance, 0))
            if unit:
                methods["fan-out"] += 1
            else:
                unit = single_unit(fan_in.get(instance, 0))
                methods["fan-in" if unit else "none"] += 1
            if unit is None:
                several = bin(fan_out.get(instance, 0) & UNIT_MASK).count("1") > 1
                unit = "not attributed, several units" if several else "not attributed, no register"
            units[(unit, column)] += 1
        elif kind in ("repair", "hold"):
            source = describe(fan_in.get(instance, 0))
            target = describe(fan_out.get(instance, 0))
            paths[kind][(f"{source} to {target}", added[instance])] += 1
    return units, paths, methods


def number(value):
    return "-" if value is None else f"{value:,}"


def table(rows, headings, width=34, title=""):
    columns = [max(12, len(heading) + 2) for heading in headings]
    lines = [f"{title:{width}s}" + "".join(f"{heading:>{column}s}" for heading, column in zip(headings, columns))]
    for label, values in rows:
        lines.append(f"{label:{width}s}" + "".join(f"{number(value):>{column}s}"
                                                   for value, column in zip(values, columns)))
    return lines


class Census:
    def __init__(self, args):
        self.args = args
        self.report = []
        self.failed = False

    def paths(self, level):
        results = os.path.join(self.args.layout, level, "results", "asap7", level)
        synth = os.path.join(self.args.synth, level, LEVELS[level]["design"] + ".v")
        files = {"synthesis": synth}
        for key, _, stem, _ in STAGES:
            if stem:
                files[key] = os.path.join(results, stem + ".def")
        files["final"] = os.path.join(results, LEVELS[level]["final"] + ".def")
        return files

    def count_level(self, level):
        """Cells of one level by stage and kind."""
        files = self.paths(level)
        synthesized = set()
        present = {}
        counts = {}
        stage_kinds = {}
        graphs = {}
        parsed = {}
        clock_ports = ("clk",) if level == "partition" else ("core_clk", "ring_clk", "scan_clk")
        for key, heading, _, lineage in STAGES:
            path = files[key]
            if not os.path.exists(path):
                progress(f"{level}, {heading}: no {path}, left out")
                continue
            started = time.time()
            if path in parsed:
                design, graph, kinds = parsed[path]
            else:
                progress(f"{level}, {heading}: reading {path}")
                design = read_netlist(path) if key == "synthesis" else read_def(path)
                if key == "synthesis":
                    synthesized = set(design.masters)
                graph = Graph(design)
                kinds = classify(design, graph, synthesized, clock_ports)
                parsed[path] = (design, graph, kinds)
            present[key] = set(design.masters)

            count = collections.Counter()
            added = {}
            for instance, kind in kinds.items():
                if kind in PARTS:
                    added[instance] = origins(instance, key, lineage, present)
                    count[(kind, part_of(kind, instance, added[instance]))] += 1
                count[kind] += 1
            for kind, value in design.physical.items():
                count[kind] += value
            counts[key] = count
            stage_kinds[key] = (kinds, added)
            graphs[key] = graph

            others = [name for name, kind in kinds.items() if kind == "other"]
            progress(f"{level}, {heading}: {len(kinds) + sum(design.physical.values()):,} instances, "
                     f"{len(others)} unclassified, {time.time() - started:.0f} s")
            if others:
                self.failed = True
                for name in others[:10]:
                    progress(f"{level}, {heading}: cannot classify {name} ({design.masters[name]})")
        return files, counts, stage_kinds, graphs

    def level_rows(self, counts, keys):
        rows = []
        for kind, label in KINDS:
            values = [counts[key].get(kind, 0) if key in counts else None for key in keys]
            if not any(values):
                continue
            rows.append((label, values))
            for part in PARTS.get(kind, []):
                split = [counts[key].get((kind, part), 0) if key in counts else None for key in keys]
                if any(split):
                    rows.append((f"  {part}", split))

        def total(skip):
            return [None if key not in counts else
                    sum(value for kind, value in counts[key].items()
                        if isinstance(kind, str) and kind not in skip) for key in keys]

        blocks = ("macro", "block")
        rows.append(("standard cells", total(blocks)))
        rows.append(("  less fillers and decaps", total(blocks + ("filler",))))
        rows.append(("  less taps, fillers and decaps", total(blocks + ("filler", "tap"))))
        return rows

    def run(self):
        args = self.args
        keys = [key for key, _, _, _ in STAGES]
        headings = [heading for _, heading, _, _ in STAGES]
        self.report += [f"Cell census of {os.path.relpath(args.layout)}, synthesis from {os.path.relpath(args.synth)}", ""]

        results = {}
        for level in args.levels:
            files, counts, kinds, graphs = self.count_level(level)
            if not counts:
                progress(f"{level}: nothing built")
                self.failed = True
                continue
            results[level] = (files, counts, kinds, graphs)
            self.report += [f"{level.capitalize()} ({LEVELS[level]['design']})", ""]
            self.report += table(self.level_rows(counts, keys), headings)
            self.report += [""]
            self.check_netlist(level, files, counts)

        if set(results) == set(LEVELS):
            self.flat(results, keys, headings)
        if "slice" in results:
            self.units(results["slice"])
        self.notes()

    def check_netlist(self, level, files, counts):
        """Compare the final count with the final netlist's, as check-slvt reads it."""
        netlist = files["final"][:-4] + ".v"
        if "final" not in counts or not os.path.exists(netlist):
            self.report += [f"No final netlist of the {level} to compare with.", ""]
            return
        progress(f"{level}: counting {netlist}")
        from_netlist = count_netlist(netlist)
        from_def = sum(value for kind, value in counts["final"].items()
                       if isinstance(kind, str) and kind not in ("macro", "block", "filler", "tap"))
        verdict = "agrees" if from_netlist == from_def else "DIFFERS"
        self.report += [f"The final netlist holds {from_netlist:,} standard cells less taps, fillers and decaps, "
                        f"which {verdict} with the final DEF ({from_def:,}).", ""]
        if from_netlist != from_def:
            self.failed = True

    def flat(self, results, keys, headings):
        copies = self.args.copies
        partition, top = results["partition"][1], results["slice"][1]
        flat = {}
        for key in keys:
            if key in partition and key in top:
                count = collections.Counter()
                for kind, value in top[key].items():
                    if kind != "block":
                        count[kind] += value
                for kind, value in partition[key].items():
                    count[kind] += copies * value
                flat[key] = count
        self.report += [f"Slice, flat (the slice top and {copies} partitions)", ""]
        self.report += table(self.level_rows(flat, keys), headings)
        self.report += [""]

    def units(self, slice_results):
        files, counts, kinds, graphs = slice_results
        stages = [key for key in ("synthesis", "placed", "final") if key in kinds]
        unit_counts = {}
        paths = {}
        for key in stages:
            progress(f"slice, {key}: attributing cells to units")
            unit_counts[key], stage_paths, methods = attribute_units(graphs[key], *kinds[key])
            paths[key] = stage_paths
            progress(f"slice, {key}: by name {methods['name']:,}, by fan-out {methods['fan-out']:,}, "
                     f"by fan-in {methods['fan-in']:,}, not attributed {methods['none']:,}")

        self.report += ["Slice top by unit", ""]
        self.report += [
            "Registers and named cells belong to the unit in their instance name. Any other cell of",
            "synthesized or rebuilt logic belongs to the one unit whose registers it drives through its",
            "fan-out cone. The cone stops at registers, partition pins, slice ports, scan inputs and",
            "clock pins. Where the cone reaches no unit's register or more than one, the cell goes to",
            "the one unit whose registers drive it through its fan-in cone, and otherwise it is counted",
            "as not attributed. Cells that the flow adds are counted by kind below the units.",
            "",
        ]
        rows = []
        names = SLICE_UNITS + ["not attributed, several units", "not attributed, no register"]
        for unit in names:
            for column in ("registers", "logic"):
                values = [unit_counts[key].get((unit, column), 0) for key in stages]
                if any(values):
                    rows.append((f"{unit}, {column}", values))
        for kind, label in KINDS:
            if kind in ("register", "logic", "remap", "macro", "block", "filler", "other"):
                continue
            values = [counts[key].get(kind, 0) for key in stages]
            if any(values):
                rows.append((label, values))
        for label, skip in (("total less fillers and decaps", ("macro", "block", "filler")),
                            ("total less taps, fillers and decaps", ("macro", "block", "filler", "tap"))):
            rows.append((label, [sum(value for kind, value in counts[key].items()
                                     if isinstance(kind, str) and kind not in skip) for key in stages]))
        self.report += table(rows, stages, width=44)
        self.report += [""]

        if "final" in paths:
            self.report += ["Paths of the added buffers of the final slice top, from the fan-in cone's",
                            "registers or pins to the fan-out cone's, by the stage that added them", ""]
            for kind in ("hold", "repair"):
                stage_paths = paths["final"][kind]
                shown = [origin for origin in ORIGIN.values() if any(key[1] == origin for key in stage_paths)]
                totals = collections.Counter()
                for (path, origin), value in stage_paths.items():
                    totals[path] += value
                rows = []
                for path, value in totals.most_common():
                    rows.append((path, [value] + [stage_paths.get((path, origin), 0) for origin in shown]))
                if len(rows) > 16:
                    rest = [sum(row[1][index] for row in rows[16:]) for index in range(len(shown) + 1)]
                    rows = rows[:16] + [("other paths", rest)]
                self.report += table(rows, ["total"] + shown, width=66, title=dict(KINDS)[kind])
                self.report += [""]

    def notes(self):
        self.report += [
            "The placed column is 3_6_place_repair_timing, the placement that the flow reports.",
            "The clock tree starts from 3_place, before that timing repair, so cells that the repair",
            "adds to the placed design never reach the later stages. Final is the routed design,",
            "after the hold ECO at the slice. The last total of each table is the count that",
            "check-slvt makes. It holds every standard cell but taps, fillers and decaps, and",
            "counts spares, tie cells and the clock tree. Macros and partitions are not in it.",
        ]

    def write(self):
        text = "\n".join(self.report) + "\n"
        if self.args.output:
            os.makedirs(os.path.dirname(self.args.output) or ".", exist_ok=True)
            with open(self.args.output, "w") as output:
                output.write(text)
            progress(f"wrote {self.args.output}")
        else:
            sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="Cell census by level, stage and kind")
    parser.add_argument("--layout", default="build/layout", help="layout build folder")
    parser.add_argument("--synth", default="build/synth", help="synthesis build folder")
    parser.add_argument("--levels", nargs="+", choices=list(LEVELS), default=list(LEVELS))
    parser.add_argument("--copies", type=int, default=8, help="partitions placed in the slice")
    parser.add_argument("--output", help="write the report here rather than to standard output")
    args = parser.parse_args()

    census = Census(args)
    census.run()
    census.write()
    if census.failed:
        progress("FAIL")
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
