#!/usr/bin/env python3
"""Scan shift simulation of the final netlists"""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")
LOCKUP = re.compile(r"^DLL")
NET = re.compile(r"^\s*-\s+(\S+)(.*?)(?=\+|;)", re.M | re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
LIBRARIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Connectivity of one level's final DEF."""

    def __init__(self, path):
        text = open(path).read()
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.masters = {unescape(name): master for name, master in COMPONENT.findall(components)}
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        self.loads = {}
        self.net_of = {}
        for net, body in NET.findall(nets):
            pins = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(body)]
            self.loads[net] = pins
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    def next_stage(self, net):
        """The chain's next scan input, port or block pin from a net, through buffers, inverters and
        lockup latches, which add no shift cycle."""
        queue = [(net, 0)]
        seen = set()
        found = []
        while queue:
            current, inverted = queue.pop()
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                master = self.masters.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
                elif pin == "SI" and master.startswith("SDFH"):
                    found.append(("flop", inst, inverted))
                elif pin.startswith("scan_in") and master == "dre_partition":
                    found.append(("block", (inst, pin), inverted))
                elif pin == "D" and LOCKUP.match(master):
                    out = self.net_of.get((inst, "Q"))
                    if out and out not in seen:
                        queue.append((out, inverted))
                elif pin == "A" and (PASS_THROUGH.match(master) or INVERTING.match(master)):
                    out = self.net_of.get((inst, "Y"))
                    if out and out not in seen:
                        queue.append((out, inverted ^ bool(INVERTING.match(master))))
        return found

    def trace(self, port, blocks=None):
        """Flops and inversion from a scan_in port to its scan_out port."""
        length = 0
        inverted = 0
        net = self.net_of[("PIN", port)]
        while True:
            found = self.next_stage(net)
            if len(found) != 1:
                raise RuntimeError(f"{port}: {len(found)} next stages after {length} flops at net {net}")
            kind, where, flip = found[0]
            inverted ^= flip
            if kind == "port":
                return length, where, inverted
            if kind == "flop":
                length += 1
                inverted ^= 1
                net = self.net_of[(where, "QN")]
            else:
                inst, pin = where
                block_length, block_out, block_inverted = blocks.trace(pin)
                length += block_length
                inverted ^= block_inverted
                net = self.net_of[(inst, block_out)]


def write_bench(path, top, clock_ports, chains, cycles):
    """A bench that shifts each chain's pattern and records scan_out before every edge."""
    lines = [f"module scan_bench;", f"  logic clock = 0;", f"  logic [{chains - 1}:0] scan_in;",
             f"  wire [{chains - 1}:0] scan_out;", f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle, file;"]
    connections = ", ".join(f".{port}(clock)" for port in clock_ports)
    if top == "dre_slice":
        lines.append(f"  dre_slice dut ({connections}, .core_rst_n(1'b1), .ring_rst_n(1'b1), .scan_mode(1'b1),"
                     " .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));")
    else:
        lines.append(f"  dre_partition dut ({connections}, .rst_n(1'b1), .scan_en(1'b1),"
                     " .scan_in(scan_in), .scan_out(scan_out));")
    lines += ["  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    file = $fopen(\"shifted.mem\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              "      #4 $fdisplay(file, \"%b\", scan_out);",
              "      #1 clock = 1;",
              "      #5 clock = 0;",
              "    end",
              "    $fclose(file);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py\n" + "\n".join(lines) + "\n")


def break_chain(netlist, out_path, flop):
    """Copy a netlist with one flop's scan input tied low."""
    text = open(netlist).read()
    escaped = re.escape("\\" + flop) if re.search(r"[^\w]", flop) else re.escape(flop)
    pattern = re.compile(r"(SDFH\w+\s+" + escaped + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise RuntimeError(f"no scan input found for {flop}")
    open(out_path, "w").write(text)


def simulate(work, top, sources, clock_ports, chains, cycles, threads):
    """Build the netlist with its cell models in Verilator and shift random patterns."""
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "scan_bench.sv")
    write_bench(bench, top, clock_ports, chains, cycles)
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "fast", "--x-initial", "fast",
               "-CFLAGS", "-O1", "--Mdir", "obj", "scan_bench.sv"] + [os.path.abspath(path) for path in sources]
    print(f"scan: building {top} in Verilator ({len(sources)} files)", flush=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"Verilator build failed, see {work}/build.log")
    print(f"scan: shifting {cycles} cycles", flush=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        if subprocess.run(["obj/Vscan_bench"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"simulation failed, see {work}/run.log")
    shifted = [line.strip() for line in open(os.path.join(work, "shifted.mem")) if line.strip()]
    outputs = [[int(word[chains - 1 - chain]) if word[chains - 1 - chain] in "01" else None for word in shifted]
               for chain in range(chains)]
    inputs = [[bits[chain] for bits in pattern] for chain in range(chains)]
    return inputs, outputs


def measured_length(inputs, outputs, inverted):
    """The delay at which the output repeats the input with the expected inversion, or None."""
    cycles = len(inputs)
    for delay in range(cycles - 64):
        if all(outputs[cycle] == inputs[cycle - delay] ^ inverted for cycle in range(delay, cycles)):
            return delay
    return None


def cell_models(work):
    """Cell models from the kit's slow Liberty, written into the work folder."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for flavour in ("LVT", "SLVT"):
        for kind in LIBRARIES:
            libraries += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{kind}_{flavour}_SS_nldm_2*.lib*")))
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], check=True)
    return models


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the final netlists")
    parser.add_argument("--partition", required=True, help="final netlist and DEF of the partition, without suffix")
    parser.add_argument("--slice", required=True, help="final netlist and DEF of the slice, without suffix")
    parser.add_argument("--models", required=True, help="folder of the project's macro and clock gate models")
    parser.add_argument("--work", default="build/checks/scan", help="build folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--levels", nargs="+", default=["partition", "slice"], choices=["partition", "slice"],
                        help="levels to simulate")
    parser.add_argument("--demo-fault", action="store_true", help="tie one flop's scan input low to show a failure")
    args = parser.parse_args()

    for path in (args.partition + ".v", args.partition + ".def", args.slice + ".v", args.slice + ".def"):
        if not os.path.exists(path):
            print(f"scan: missing {path}\nscan: FAIL")
            return 1

    # Trace every chain in the layouts
    print(f"scan: tracing the chains in {args.partition}.def and {args.slice}.def", flush=True)
    partition = Layout(args.partition + ".def")
    slice_layout = Layout(args.slice + ".def")
    expected = {"partition": [partition.trace(f"scan_in[{chain}]") for chain in range(2)],
                "slice": [slice_layout.trace(f"scan_in[{chain}]", partition) for chain in range(8)]}

    models = cell_models(args.work)
    macros = [os.path.join(args.models, name) for name in
              ("fakeram_256x128.v", "fakeregfile_64x64.v", "ICGx1_ASAP7_75t_L.v")]
    partition_netlist = args.partition + ".v"

    # Break the middle of partition chain 1, which every odd slice chain passes through
    if args.demo_fault:
        first = partition.net_of[("PIN", "scan_in[1]")]
        flop = partition.next_stage(first)[0][1]
        for _ in range(expected["partition"][1][0] // 2):
            flop = partition.next_stage(partition.net_of[(flop, "QN")])[0][1]
        partition_netlist = os.path.join(args.work, "dre_partition_broken.v")
        break_chain(args.partition + ".v", partition_netlist, flop)
        print(f"scan: demo fault, scan input of {flop} tied low in a copy of the partition netlist")

    runs = {"partition": ("dre_partition", [partition_netlist], ["clk"], 2),
            "slice": ("dre_slice", [partition_netlist, args.slice + ".v"], ["core_clk", "ring_clk", "scan_clk"], 8)}
    passed = True
    for level in args.levels:
        top, netlists, clocks, chains = runs[level]
        cycles = max(length for length, _, _ in expected[level]) + 256
        inputs, outputs = simulate(os.path.join(args.work, level), top, [models] + macros + netlists,
                                   clocks, chains, cycles, args.threads)
        for chain, (length, port, inverted) in enumerate(expected[level]):
            found = measured_length(inputs[chain], outputs[chain], inverted)
            ok = found == length
            passed = passed and ok
            shown = "broken" if found is None else f"{found} cycles"
            print(f"scan: {level:9s} chain {chain}  to {port:12s} {length:5d} flops in the layout, "
                  f"{'inverted' if inverted else 'upright '}, shifts in {shown:12s} {'ok' if ok else 'FAIL'}",
                  flush=True)
    print(f"scan: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
