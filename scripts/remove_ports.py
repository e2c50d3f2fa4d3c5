#!/usr/bin/env python3
"""Netlist port removal"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT TOP PORT...")
    netlist, output, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(netlist).read()

    # Find the top module's header
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top} in {netlist}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(missing)}")

    # Drop the ports from the header and keep their nets as wires
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port}")
    text = text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]
    open(output, "w").write(text)
    print(f"remove_ports: {top} without {' '.join(ports)}, written to {output}")


if __name__ == "__main__":
    main()
