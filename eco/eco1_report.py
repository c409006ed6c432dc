#!/usr/bin/env python3
"""Compare ECO 1's final DEF with B0's start DEF and list what the ECO touched.

Lists the cells added (logic and fill), the cells removed, moved and resized, and the nets whose routing changed,
split into nets the ECO connected or rewired and nets that the router moved besides. Writes the lists to --out.
"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise SystemExit(f"FAIL: no {name} section")
    return text[start.end():end.start()]


def components(text):
    cells = {}
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS")):
        place = PLACE.search(rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(text):
    """Connections and routing of every signal net, as text with its whitespace evened out."""
    found = {}
    for entry in section(text, "NETS").split("\n    - ")[1:]:
        name, _, body = entry.partition(" ")
        body = " ".join(body.split())
        pins, _, routing = body.partition("+ ROUTED")
        found[name] = (pins.strip(), routing.strip())
    return found


def footprint(lef_text):
    sizes = {}
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text, re.S | re.M):
        sizes[name] = (width, height)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="B0's routed DEF, the ECO's start")
    parser.add_argument("final", help="ECO 1's final DEF")
    parser.add_argument("--removed-fill", required=True, help="names of the fill that the ECO removed")
    parser.add_argument("--lef", required=True, help="standard cell LEF, for the footprints")
    parser.add_argument("--out", required=True, help="folder for the lists")
    args = parser.parse_args()

    start_text = Path(args.start).read_text()
    final_text = Path(args.final).read_text()
    start_cells, final_cells = components(start_text), components(final_text)
    start_nets, final_nets = nets(start_text), nets(final_text)
    sizes = footprint(Path(args.lef).read_text())
    written = set(Path(args.removed_fill).read_text().split())

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    moved = sorted(name for name in start_cells if name in final_cells
                   and start_cells[name][1] != final_cells[name][1])
    resized = sorted(name for name in start_cells if name in final_cells
                     and start_cells[name][0] != final_cells[name][0])
    swaps = [name for name in resized if sizes.get(start_cells[name][0]) != sizes.get(final_cells[name][0])]
    added_fill = [name for name in added if FILL.match(final_cells[name][0])]
    added_logic = [name for name in added if name not in added_fill]
    removed_fill = [name for name in removed if FILL.match(start_cells[name][0])]
    removed_logic = [name for name in removed if name not in removed_fill]
    unlisted = sorted(set(removed_fill) ^ written)

    new_nets = sorted(name for name in final_nets if name not in start_nets)
    rewired = sorted(name for name in start_nets if name in final_nets
                     and start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in start_nets if name in final_nets and name not in rewired
                      and start_nets[name][1] != final_nets[name][1])
    gone = sorted(name for name in start_nets if name not in final_nets)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lists = {"cells_added.txt": [f"{name} {final_cells[name][0]}" for name in added_logic],
             "fill_added.txt": added_fill, "fill_removed.txt": removed_fill,
             "cells_resized.txt": [f"{name} {start_cells[name][0]} {final_cells[name][0]}" for name in resized],
             "nets_new.txt": new_nets, "nets_rewired.txt": rewired, "nets_rerouted_only.txt": rerouted}
    for file_name, lines in lists.items():
        (out / file_name).write_text("".join(f"{line}\n" for line in lines))

    print(f"cells added: {len(added_logic)} logic, {len(added_fill)} fill")
    print(f"cells removed: {len(removed_fill)} fill, {len(removed_logic)} other")
    print(f"start cells moved: {len(moved)}, resized: {len(resized)} ({len(swaps)} to another footprint)")
    print(f"nets: {len(new_nets)} new, {len(rewired)} of B0 rewired, {len(rerouted)} of B0 routed again "
          f"with their pins unchanged, {len(gone)} gone")
    for name in rerouted[:40]:
        print(f"  routed again: {name}")
    faults = []
    if removed_logic:
        faults.append(f"{len(removed_logic)} start cells other than fill removed, such as {removed_logic[0]}")
    if moved:
        faults.append(f"{len(moved)} start cells moved, such as {moved[0]}")
    if swaps:
        faults.append(f"{len(swaps)} start cells resized to another footprint, such as {swaps[0]}")
    if unlisted:
        faults.append(f"{len(unlisted)} fill cells differ between the DEFs and the ECO's list, such as {unlisted[0]}")
    if rerouted:
        faults.append(f"{len(rerouted)} nets of B0 routed again though the ECO left their pins, such as {rerouted[0]}")
    if gone:
        faults.append(f"{len(gone)} nets of B0 are gone, such as {gone[0]}")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
