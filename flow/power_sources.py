#!/usr/bin/env python3
"""Feed points for the static IR drop: both ends of every full-height TopMetal1 strap, as TOML for [power]."""

import json
import sys
from pathlib import Path

# core grid of flow/pdn.tcl
STRAP_OFFSET = 13.6
STRAP_WIDTH = 2.2
STRAP_SPACING = 6.0
STRAP_PITCH = 75.6
END_INSET = 1.0


def main():
    plan = json.loads(Path(sys.argv[1]).read_text())
    core_x, core_y = plan["core_origin_um"]
    width, height = plan["core_um"]
    first = {"VSS": core_x + STRAP_OFFSET, "VDD": core_x + STRAP_OFFSET + STRAP_WIDTH + STRAP_SPACING}
    ends = (round(core_y + END_INSET, 2), round(core_y + height - END_INSET, 2))
    for net in ("VDD", "VSS"):
        points = []
        x = first[net]
        while x + STRAP_WIDTH / 2 <= core_x + width:
            points += [f'["TopMetal1", {x:.2f}, {y}]' for y in ends]
            x += STRAP_PITCH
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
