#!/usr/bin/env python3
"""Floorplan of dlmap, written as Tcl and make variables for the layout flow."""

import argparse
import json
import math
import re
from pathlib import Path

MARGIN = 10.0
ASPECT = 1.6
SITE_HEIGHT = 3.78
SITE_WIDTH = 0.48
GRID = 0.005

MSG_BUFFER = (416.64, 191.34)
CTC_BUFFER = (416.64, 118.78)
BANK = (402.61, 219.77)

MACRO_GAP = 60.0
CORNER_CLEAR = 200.0
CHANNEL = 100.0
COLUMN_GAP = 60.0
HALO = 10.0
PIN_SIDE_HALO = 4.0
MOUTH = 40.0

# instance, master, edge of the core it sits on
SINGLE_PORT = [
    ("u_msg_buf0", "RM_IHPSG13_1P_512x32_c2_bm_bist", "north"),
    ("u_msg_buf1", "RM_IHPSG13_1P_512x32_c2_bm_bist", "south"),
    ("u_ctc_buf", "RM_IHPSG13_1P_256x32_c2_bm_bist", "north"),
    ("u_coded_buf0", "RM_IHPSG13_1P_512x32_c2_bm_bist", "north"),
    ("u_coded_buf1", "RM_IHPSG13_1P_512x32_c2_bm_bist", "south"),
]
BANK_MASTER = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# B0 takes the widest core on the site and row grid under its die cap, so its macro rows sit 20 um apart
# (halo to halo) to keep a strip for the lanes and queues west of the banks.
VARIANTS = {
    "a0": {"sites": None, "rows": None, "macro_gap": MACRO_GAP, "utilization": 0.62},
    "b0": {"sites": 4706, "rows": 367, "macro_gap": 2 * HALO, "utilization": 0.69},
}


def snap(value, step=GRID):
    return round(round(value / step) * step, 3)


def core_size(args):
    """Core width and height: exact in sites and rows, given, or from cell area at the utilization."""
    variant = VARIANTS[args.variant]
    if variant["sites"]:
        return round(variant["sites"] * SITE_WIDTH, 3), round(variant["rows"] * SITE_HEIGHT, 3)
    if args.cell_area:
        macro_area = (4 * MSG_BUFFER[0] * MSG_BUFFER[1] + CTC_BUFFER[0] * CTC_BUFFER[1]
                      + 8 * BANK[0] * BANK[1])
        area = (args.cell_area + macro_area) / args.utilization
        height = math.sqrt(area / ASPECT)
        width = height * ASPECT
    else:
        width, height = args.width, args.height
    width = math.ceil(width / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(height / SITE_HEIGHT) * SITE_HEIGHT
    return round(width, 3), round(height, 3)


def core_origin():
    """The core's lower left corner on the site grid, so the flow moves nothing."""
    return (round(math.ceil(MARGIN / SITE_WIDTH) * SITE_WIDTH, 3),
            round(math.ceil(MARGIN / SITE_HEIGHT) * SITE_HEIGHT, 3))


def macro_plan(width, height, macro_gap=MACRO_GAP):
    """Each macro as (instance, master, x, y, orientation, width, height)."""
    plan = []

    # west end: message and CTC buffers, then the coded buffers at the lane band
    north_x = 0.0
    for name, master, edge in SINGLE_PORT:
        size = CTC_BUFFER if "256" in master else MSG_BUFFER
        if edge == "north":
            x = north_x
            north_x += size[0] + macro_gap
            plan.append((name, master, x, height - size[1], "R0", *size))
    south = {"u_msg_buf1": CORNER_CLEAR,
             "u_coded_buf1": [p for p in plan if p[0] == "u_coded_buf0"][0][2]}
    for name, master, edge in SINGLE_PORT:
        if edge == "south":
            plan.append((name, master, south[name], 0.0, "MX", *MSG_BUFFER))

    # east strip: two columns, each a pair at the top and one at the bottom
    east_x = width - BANK[0]
    west_x = east_x - COLUMN_GAP - BANK[0]
    pair = 2 * BANK[1] + CHANNEL
    index = 0
    for column_x in (west_x, east_x):
        for pair_y in (height - pair, 0.0):
            plan.append((f"u_bank{index}", BANK_MASTER, column_x, pair_y + BANK[1] + CHANNEL,
                         "R0", *BANK))
            plan.append((f"u_bank{index + 1}", BANK_MASTER, column_x, pair_y, "MX", *BANK))
            index += 2
    return [(n, m, snap(x), snap(y), o, w, h) for n, m, x, y, o, w, h in plan]


def channels(width, height):
    """The channel between each facing bank pair, as (x1, y1, x2, y2)."""
    west_x = width - 2 * BANK[0] - COLUMN_GAP
    pair = 2 * BANK[1] + CHANNEL
    return [(west_x, y + BANK[1], width, y + BANK[1] + CHANNEL) for y in (height - pair, 0.0)]


def column_gaps(width, height):
    """The gap between the bank columns beside each bank pair, as (x1, y1, x2, y2)."""
    east_x = width - BANK[0]
    pair = 2 * BANK[1] + CHANNEL
    return [(east_x - COLUMN_GAP, y, east_x, y + pair) for y in (height - pair, 0.0)]


def halo(macro):
    """Hard blockage around a macro, narrow on its pin side."""
    _, _, x, y, orientation, w, h = macro
    below = PIN_SIDE_HALO if orientation == "R0" else HALO
    above = PIN_SIDE_HALO if orientation == "MX" else HALO
    return (x - HALO, y - below, x + w + HALO, y + h + above)


def write_area(path, width, height):
    x, y = core_origin()
    die = (0, 0, snap(width + 2 * x), snap(height + 2 * y))
    core = (x, y, snap(x + width), snap(y + height))
    path.write_text(f"export DIE_AREA = {' '.join(map(str, die))}\n"
                    f"export CORE_AREA = {' '.join(map(str, core))}\n")


def write_macros(path, plan, width, height):
    lines = [
        "set block [ord::get_db_block]",
        "set units [[ord::get_db_tech] getDbUnitsPerMicron]",
        "set core [$block getCoreArea]",
        "set origin_x [$core xMin]",
        "set origin_y [$core yMin]",
        "",
        "proc to_dbu {value} {",
        "    return [expr {round($value * $::units)}]",
        "}",
        "",
        "proc find_macro {block name master} {",
        "    set found {}",
        "    foreach inst [$block getInsts] {",
        "        if {[[$inst getMaster] getName] ne $master} continue",
        "        if {[regexp \"(^|\\[./\\])${name}(\\[./\\]|\\$)\" [$inst getName]]} {",
        "            lappend found $inst",
        "        }",
        "    }",
        "    if {[llength $found] != 1} {",
        "        error \"floorplan: $name of $master matches [llength $found] instances\"",
        "    }",
        "    return [lindex $found 0]",
        "}",
        "",
        "proc blockage {block x1 y1 x2 y2 soft} {",
        "    set shape [odb::dbBlockage_create $block [expr {$::origin_x + [to_dbu $x1]}] [expr {$::origin_y + [to_dbu $y1]}] [expr {$::origin_x + [to_dbu $x2]}] [expr {$::origin_y + [to_dbu $y2]}]]",
        "    if {$soft} {",
        "        $shape setSoft",
        "    }",
        "}",
        "",
        "# macros, pins towards the logic",
    ]
    for name, master, x, y, orientation, _, _ in plan:
        lines += [
            f"set inst [find_macro $block {name} {master}]",
            f"$inst setOrient {orientation}",
            f"$inst setLocation [expr {{$origin_x + [to_dbu {x}]}}] [expr {{$origin_y + [to_dbu {y}]}}]",
            "$inst setPlacementStatus FIRM",
        ]
    lines += [
        "",
        "foreach inst [$block getInsts] {",
        "    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {",
        "        error \"floorplan: macro [$inst getName] has no place\"",
        "    }",
        "}",
        "",
        "# halos",
    ]
    for macro in plan:
        x1, y1, x2, y2 = halo(macro)
        x1, y1 = max(x1, 0.0), max(y1, 0.0)
        x2, y2 = min(x2, width), min(y2, height)
        lines.append(f"blockage $block {snap(x1)} {snap(y1)} {snap(x2)} {snap(y2)} 0")
    lines += ["", "# the gap between the bank columns is a routing channel only"]
    for x1, y1, x2, y2 in column_gaps(width, height):
        lines.append(f"blockage $block {snap(x1)} {snap(y1)} {snap(x2)} {snap(y2)} 0")
    lines += ["", "# channel mouths stay free for the crossbar's wires"]
    for x1, y1, x2, y2 in channels(width, height):
        lines.append(f"blockage $block {snap(x1 - MOUTH)} {snap(y1)} {snap(x1 + MOUTH)} {snap(y2)} 1")
    path.write_text("\n".join(lines) + "\n")


def write_pins(path, plan, width, height):
    origin_x, origin_y = core_origin()
    die_height = height + 2 * origin_y
    pair = 2 * BANK[1] + CHANNEL
    gap_middle = origin_y + height / 2
    place = {name: (x, w) for name, _, x, _, _, w, _ in plan}
    msg_buffer_east = origin_x + sum(place["u_msg_buf1"])
    coded_buffer_west = origin_x + place["u_coded_buf1"][0]
    groups = [
        ("descriptor link", "desc_* frame_strobe", f"left:{snap(die_height * 0.25)}-{snap(die_height * 0.75)}"),
        ("tone stream", "tone_* clk_ifft rst_ifft_n",
         f"right:{snap(gap_middle - 100)}-{snap(gap_middle + 100)}"),
        ("register port and scan", "reg_* scan_* clk_reg rst_reg_n",
         f"bottom:{snap(msg_buffer_east + 20)}-{snap(coded_buffer_west - 20)}"),
        ("core clock entry", "clk_core rst_core_n", f"bottom:{snap(origin_x)}-{snap(origin_x + 60)}"),
    ]
    assert pair + origin_y < gap_middle - 100 and gap_middle + 100 < die_height - pair - origin_y
    assert msg_buffer_east + 20 < coded_buffer_west - 20
    lines = [
        "proc ports_like {patterns} {",
        "    set found {}",
        "    foreach pattern $patterns {",
        "        set ports [get_ports -quiet $pattern]",
        "        if {![llength $ports]} {",
        "            error \"floorplan: no port matches $pattern\"",
        "        }",
        "        lappend found {*}$ports",
        "    }",
        "    return $found",
        "}",
    ]
    for title, patterns, region in groups:
        lines += ["", f"# {title}",
                  f"set_io_pin_constraint -region {region} -pin_names [ports_like {{{patterns}}}]"]
    path.write_text("\n".join(lines) + "\n")


def netlist_cell_area(netlist, liberty):
    """Standard cell area of a netlist, from the areas in a Liberty file."""
    areas = {}
    cell = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    total = 0.0
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s", Path(netlist).read_text(), re.M):
        total += areas.get(match.group(1), 0.0)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path)
    # outline frozen with the RTL: 1,080,346 um2 of placed standard cells with scan
    # and spares plus 1,076,221 um2 of macros at 62% and 1.6:1
    parser.add_argument("--width", type=float, default=2359.0)
    parser.add_argument("--height", type=float, default=1474.4)
    parser.add_argument("--netlist", help="size the core from this netlist's cell area")
    parser.add_argument("--liberty")
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--cell-area", type=float, default=0.0)
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="a0")
    args = parser.parse_args()
    if args.netlist:
        args.cell_area = netlist_cell_area(args.netlist, args.liberty)

    width, height = core_size(args)
    plan = macro_plan(width, height, VARIANTS[args.variant]["macro_gap"])
    args.out.mkdir(parents=True, exist_ok=True)
    write_area(args.out / "area.mk", width, height)
    write_macros(args.out / "macros.tcl", plan, width, height)
    write_pins(args.out / "pins.tcl", plan, width, height)
    summary = {"variant": args.variant, "utilization": VARIANTS[args.variant]["utilization"],
               "core_um": [width, height], "core_origin_um": list(core_origin()),
               "macros": {name: {"master": master, "x": x, "y": y, "orientation": orientation}
                          for name, master, x, y, orientation, _, _ in plan},
               "channels": [list(map(snap, c)) for c in channels(width, height)]}
    (args.out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()
