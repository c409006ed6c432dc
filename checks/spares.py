#!/usr/bin/env python3
"""Hold the spare clusters of a placed DEF to their area share and their distance from every cell."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
DISTANCE_LIMIT_UM = 150.0
SHARE_RANGE_PCT = (1.5, 3.0)
TIE_NET = re.compile(r"spare_\d+_\d+_low\d+$")

# the inputs that a change connects, per spare kind; the flop keeps its clock, reset and scan pins
DATA_INPUTS = {"flop": ("D",), "mux": ("A0", "A1", "S"), "nand": ("A", "B"), "nor": ("A", "B"),
               "xor": ("A", "B"), "inv": ("A",)}


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    cells = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"] and cells[name]["class"] is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return cells


def read_components(path):
    """Name, cell and lower left corner in um of every placed component of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    components = []
    for record in section.group(1).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        if not placed:
            raise SystemExit(f"{path}: {words[1]} is not placed")
        x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
        components.append((words[1].replace("\\", ""), words[2], x, y, placed.group(4)))
    return components


def read_connections(path):
    """Net of every (component, pin) in the NETS section of a DEF."""
    text = Path(path).read_text()
    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for record in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", record)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0]):
            nets[(component.replace("\\", ""), pin)] = net
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of dlmap")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEF and macro LEFs")
    parser.add_argument("--max-used", type=int, default=0, help="spare cells that a change may have connected")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    centres = []
    spare_centres = []
    spare_kinds = Counter()
    clusters = set()
    total_area = 0.0
    spare_area = 0.0
    faults = []
    for name, master, x, y, orient in read_components(args.def_file):
        if master not in cells or cells[master]["size"] is None:
            raise SystemExit(f"{name}: cell {master} is in no LEF")
        # fill, decap and antenna cells are neither logic nor spares
        if cells[master]["class"] != "CORE":
            continue
        width, height = cells[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        total_area += width * height
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                faults.append(f"spare cell {name} does not follow spare_<row>_<col>_<kind><n>")
                continue
            spare_area += width * height
            spare_kinds[match.group(3)] += 1
            clusters.add(match.group(1, 2))
            spare_centres.append(centre)
        else:
            centres.append(centre)

    if not spare_centres:
        raise SystemExit(f"FAIL: {args.def_file} holds no spare cell")
    if not centres:
        raise SystemExit(f"FAIL: {args.def_file} holds no standard cell")

    # nearest spare to every cell, in blocks to bound memory
    spares = numpy.array(spare_centres)
    points = numpy.array(centres)
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        gaps = numpy.hypot(block[:, None, 0] - spares[None, :, 0], block[:, None, 1] - spares[None, :, 1])
        nearest[start:start + 4096] = gaps.min(axis=1)
    worst = int(nearest.argmax())
    share = 100.0 * spare_area / total_area

    kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(spare_kinds.items()))
    print(f"spare cells {sum(spare_kinds.values())} in {len(clusters)} grid cells ({kinds})")
    print(f"spare area {spare_area:.0f} um2 of {total_area:.0f} um2 cell area, {share:.2f}%")
    print(f"farthest cell from a spare {nearest[worst]:.1f} um, at ({points[worst][0]:.1f}, {points[worst][1]:.1f})")

    if nearest[worst] > DISTANCE_LIMIT_UM:
        count = int((nearest > DISTANCE_LIMIT_UM).sum())
        faults.append(f"{count} cells lie more than {DISTANCE_LIMIT_UM:.0f} um from a spare")
    if not SHARE_RANGE_PCT[0] <= share <= SHARE_RANGE_PCT[1]:
        faults.append(f"spare share {share:.2f}% is outside {SHARE_RANGE_PCT[0]}% to {SHARE_RANGE_PCT[1]}%")
    # a spare is used once one of its data inputs leaves its tie net
    nets = read_connections(args.def_file)
    used = Counter()
    left = Counter()
    used_names = []
    for name, master, x, y, orient in read_components(args.def_file):
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in DATA_INPUTS:
            continue
        kind = match.group(3)
        pins = [nets.get((name, pin)) for pin in DATA_INPUTS[kind]]
        if any(net is None for net in pins):
            faults.append(f"spare {name} has an unconnected input")
        elif any(not TIE_NET.match(net) for net in pins):
            used[kind] += 1
            used_names.append(name)
        else:
            left[kind] += 1
    print("spares used: " + (", ".join(f"{kind} {used[kind]}" for kind in sorted(used)) or "none"))
    print("spares left: " + ", ".join(f"{kind} {left[kind]}" for kind in sorted(left)))
    for name in sorted(used_names):
        print(f"  used {name}")
    if sum(used.values()) > args.max_used:
        faults.append(f"{sum(used.values())} spare cells are connected, more than {args.max_used}")

    for fault in faults:
        print(f"FAIL: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
