#!/usr/bin/env python3
"""Turn the synthesized netlist patch into a Tcl list of cells for the layout ECO.

Each line of the output is one cell: instance master {pin net pin net ...}. A net that is a port of the patch
is written as port:NAME or port:NAME[BIT], any other net keeps its name from the netlist.
"""

import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def main():
    netlist, output = sys.argv[1:]
    text = Path(netlist).read_text()
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit(f"FAIL: {netlist} has assign statements, which the patch does not take")
    ports = {}
    for _, high, low, name in PORT.findall(text):
        ports[name] = (int(high), int(low)) if high else None
    cells = []
    for master, instance, body in CELL.findall(text):
        pins = []
        for pin, net in PIN.findall(body):
            net = net.strip()
            if not net:
                continue
            if re.fullmatch(r"\d+'b[01]", net):
                raise SystemExit(f"FAIL: {instance}/{pin} is tied to {net}, which the patch does not take")
            base = re.sub(r"\[\d+\]$", "", net)
            pins += [pin, f"port:{net}" if base in ports else net]
        cells.append((instance.lstrip("\\"), master, pins))
    if not cells:
        raise SystemExit(f"FAIL: no cells in {netlist}")
    lines = ["%s %s {%s}" % (name, master, " ".join(pins)) for name, master, pins in cells]
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{len(cells)} cells written to {output}")


if __name__ == "__main__":
    main()
