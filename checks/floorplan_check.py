#!/usr/bin/env python3
"""Hold a placed DEF of dlmap and the flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

# the placed utilization may exceed the outline's planned figure by one point at most
UTILIZATION_MARGIN = 0.01
DIE_ASPECT = (1.58, 1.62)
CORNER_UM = 100.0
CHAINS = {"clk_core": range(0, 14), "clk_ifft": range(14, 15), "clk_reg": range(15, 16)}
SIDES = [
    (r"desc_.*|frame_strobe", {"west"}),
    (r"tone_.*|clk_ifft|rst_ifft_n", {"east"}),
    (r"reg_.*|scan_.*|clk_reg|rst_reg_n", {"south"}),
    (r"clk_core|rst_core_n", {"south-west"}),
]
ORIENTATION = {"R0": "N", "MX": "FS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        if "+ SPECIAL" in match.group(3):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        pins[unescape(match.group(1))] = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    blockages = []
    for match in re.finditer(r"- PLACEMENT( \+ SOFT)?[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        blockages.append((bool(match.group(1)), [float(v) / units for v in match.groups()[1:]]))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)
    origin = (min(float(x) for x, _ in rows) / units, min(float(y) for _, y in rows) / units)
    special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", section(text, "SPECIALNETS")))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d)", section(text, "NETS")))
    return {"die": die, "origin": origin, "components": components, "pins": pins, "nets": nets, "blockages": blockages,
            "special_layers": special_layers, "wire_layers": wire_layers}


def settings(path):
    found = {}
    for match in re.finditer(r"^export (\w+) \??= *(.*)$", Path(path).read_text(), re.M):
        found[match.group(1)] = match.group(2).strip()
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(args):
    faults = []
    design = read_def(args.def_file)
    plan = json.loads(Path(args.floorplan).read_text())
    flow = settings(args.config)
    sizes = lef_sizes(args.lef)
    core_width, core_height = plan["core_um"]
    origin_x, origin_y = design["origin"]
    die = design["die"]

    # macros: place and orientation as planned
    boxes = {}
    for name, want in plan["macros"].items():
        found = [inst for inst in design["components"] if re.search(rf"(^|[./]){name}([./]|$)", inst)
                 and design["components"][inst]["master"] == want["master"]]
        if len(found) != 1:
            faults.append(f"macro {name}: {len(found)} instances of {want['master']}")
            continue
        inst = design["components"][found[0]]
        if inst["status"] not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"macro {name} is not placed")
            continue
        if inst["orient"] != ORIENTATION[want["orientation"]]:
            faults.append(f"macro {name} is {inst['orient']}, not {ORIENTATION[want['orientation']]}")
        if abs(inst["x"] - origin_x - want["x"]) > 0.01 or abs(inst["y"] - origin_y - want["y"]) > 0.01:
            faults.append(f"macro {name} is at {inst['x']:.2f} {inst['y']:.2f}, not at the planned place")
        width, height = sizes[want["master"]]
        boxes[name] = (inst["x"], inst["y"], inst["x"] + width, inst["y"] + height)
        if inst["x"] < CORNER_UM + origin_x and inst["y"] < CORNER_UM + origin_y:
            faults.append(f"macro {name} sits in the south-west clock entry corner")

    # keep-outs: every macro has a halo, and no standard cell stands in a hard one
    hard = [box for soft, box in design["blockages"] if not soft]
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    for name, box in boxes.items():
        inside = [b for b in hard if b[0] <= box[0] + 0.001 and b[1] <= box[1] + 0.001
                  and b[2] >= box[2] - 0.001 and b[3] >= box[3] - 0.001]
        if not any(b[0] < box[0] or b[1] < box[1] or b[2] > box[2] or b[3] > box[3] for b in inside):
            faults.append(f"macro {name} has no halo")
    if len(soft) < len(plan["channels"]):
        faults.append(f"{len(soft)} soft blockages for {len(plan['channels'])} channel mouths")
    cell_area = 0.0
    macro_area = 0.0
    for name, inst in design["components"].items():
        if inst["master"] not in sizes:
            faults.append(f"no LEF size for {inst['master']}")
            continue
        width, height = sizes[inst["master"]]
        if inst["master"].startswith("RM_IHPSG13"):
            macro_area += width * height
            continue
        if inst["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += width * height
        if inst["status"] is None:
            faults.append(f"cell {name} is not placed")
            continue
        box = (inst["x"], inst["y"], inst["x"] + width, inst["y"] + height)
        for keep_out in hard:
            if overlaps(box, keep_out):
                faults.append(f"cell {name} stands in a keep-out")
                break

    # utilization
    utilization = (cell_area + macro_area) / (core_width * core_height)
    planned = args.utilization if args.utilization is not None else plan["utilization"]
    print(f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), planned {planned:.3f}")
    if utilization > planned + UTILIZATION_MARGIN:
        faults.append(f"utilization {utilization:.3f} over the planned {planned:.3f} and its margin of {UTILIZATION_MARGIN}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if not DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1]:
        faults.append(f"die aspect {aspect:.3f}, outside {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")

    # pin sides
    for port, place in design["pins"].items():
        base = port.split("[")[0]
        rule = next((sides for pattern, sides in SIDES if re.fullmatch(pattern, base)), None)
        if rule is None:
            faults.append(f"port {port} has no planned side")
            continue
        if place is None:
            faults.append(f"port {port} is not placed")
            continue
        x, y = place
        side = {"west": x <= die[0] + 1, "east": x >= die[2] - 1, "south": y <= die[1] + 1, "north": y >= die[3] - 1}
        near_corner = (side["south"] and x <= die[0] + CORNER_UM) or (side["west"] and y <= die[1] + CORNER_UM)
        got = {"south-west"} if near_corner and "south-west" in rule else {s for s, on in side.items() if on}
        if not got & rule:
            faults.append(f"port {port} at {x:.1f} {y:.1f} is not on the {'/'.join(sorted(rule))} edge")

    # scan chains: from each scan_in through the flops' SCD and Q to its scan_out, one clock each
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            drivers.setdefault((inst, pin), net)

    def reached(net, inverted=0):
        """Scan inputs and ports that a net reaches through repair buffers, inverters and the scan-out gates, with the inversion."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, {}).get("master", "")
            if inst == "PIN" or pin == "SCD":
                found.append((inst, pin, inverted))
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                found += reached(drivers.get((inst, "X")), inverted)
            elif master.startswith("sg13g2_inv") and pin == "A":
                found += reached(drivers.get((inst, "Y")), 1 - inverted)
            elif inst.startswith("scan_out_gate_") and pin == "A":
                found += reached(drivers.get((inst, "X")), inverted)
        return found

    chained = set()
    listing = {int(line.split()[1]): line.split() for line in Path(args.chains).read_text().splitlines() if line.strip()}
    for clock, chains in CHAINS.items():
        for chain in chains:
            if chain not in listing or listing[chain][2] != clock:
                faults.append(f"chain {chain} is not listed on {clock}")
                continue
            net = drivers.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            inversions = 0
            while net is not None:
                targets = reached(net)
                ends = [inverted for inst, pin, inverted in targets if (inst, pin) == ("PIN", f"scan_out[{chain}]")]
                if ends:
                    inversions += ends[0]
                    break
                flops = [(inst, inverted) for inst, pin, inverted in targets if pin == "SCD"]
                if len(flops) != 1 or flops[0][0] in chained:
                    faults.append(f"chain {chain} breaks at net {net}")
                    net = None
                    break
                chained.add(flops[0][0])
                inversions += flops[0][1]
                length += 1
                net = drivers.get((flops[0][0], "Q"))
            if net is None:
                faults.append(f"chain {chain} does not reach scan_out[{chain}]")
            elif length != int(listing[chain][3]):
                faults.append(f"chain {chain} holds {length} flops, listed {listing[chain][3]}")
            else:
                print(f"chain {chain} {clock} {length} flops, {inversions} inverting hops")
    flops = {name for name, inst in design["components"].items() if inst["master"].startswith("sg13g2_sdf")}
    plain = [name for name, inst in design["components"].items() if re.match(r"sg13g2_dfr|sg13g2_dfb", inst["master"])]
    if flops - chained:
        faults.append(f"{len(flops - chained)} scan flops on no chain, such as {sorted(flops - chained)[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    print(f"scan flops {len(flops)}, chained {len(chained)}")

    # routing layers
    low, high = flow.get("MIN_ROUTING_LAYER"), flow.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        faults.append(f"routing layers {low} to {high} leave Metal1 to Metal5")
    if design["wire_layers"] - set(SIGNAL_LAYERS):
        faults.append(f"signal wires on {sorted(design['wire_layers'] - set(SIGNAL_LAYERS))}")
    if "TopMetal2" in design["special_layers"]:
        faults.append("the grid uses TopMetal2")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitching step")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--utilization", type=float, help="planned utilization, the floorplan's own unless given")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    faults = check(args)
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
