#!/usr/bin/env python3
import argparse
import bisect
import collections
import glob
import os
import re
import sys

import klayout.db
import klayout.rdb as rdb

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
# markers are widened by this much (um) so that an edge pair lying on a cell edge still finds the cell
REACH = 0.005
WIDEST_CELL = 40.0


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(path, sizes):
    units = 1000.0
    rows = collections.defaultdict(list)
    macros = []
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                cell = (float(x) / units, float(y) / units, width, height, name, master, orient)
                if master.startswith('RM_'):
                    macros.append(cell)
                else:
                    rows[cell[1]].append(cell)
    for cells in rows.values():
        cells.sort()
    return rows, macros


def cells_under(box, rows, macros):
    left, bottom, right, top = box.left - REACH, box.bottom - REACH, box.right + REACH, box.top + REACH
    found = []
    for y, cells in rows.items():
        if y > top or y + cells[0][3] < bottom:
            continue
        first = bisect.bisect_left(cells, (left - WIDEST_CELL,))
        for cell in cells[first:]:
            if cell[0] > right:
                break
            if cell[0] + cell[2] >= left:
                found.append(cell)
    for cell in macros:
        if cell[0] <= right and cell[0] + cell[2] >= left and cell[1] <= top and cell[1] + cell[3] >= bottom:
            found.append(cell)
    return found


def value_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    return None


# a flat run keeps every marker in the top cell. a deep run keeps some in the cells below, one level down in a
# layout streamed from DEF, and those are moved to each place where the cell is used
def marker_boxes(path, rules):
    report = rdb.ReportDatabase('')
    report.load(path)
    rules.update(category.name() for category in report.each_category())
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        places = [reference.trans for reference in report.cell_by_id(item.cell_id()).each_reference()]
        for value in item.each_value():
            box = value_box(value)
            if box is None:
                continue
            for place in places or [klayout.db.DCplxTrans()]:
                yield rule, place * box


def main():
    parser = argparse.ArgumentParser(description='DRC markers of a filled layout, by the cells under them')
    parser.add_argument('design', help='DEF of the filled layout')
    parser.add_argument('reports', help='folder of the DRC reports (*.lyrdb)')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF of the cells and macros')
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.reports, '*.lyrdb')))
    if not paths:
        print(f'decap_markers: no DRC report in {args.reports}')
        return 1
    rows, macros = placed_cells(args.design, macro_sizes(args.lef))

    rules = set()
    per_rule = collections.Counter()
    pairs = collections.Counter()
    examples = {}
    without_decap = collections.Counter()
    for path in paths:
        for rule, box in marker_boxes(path, rules):
            per_rule[rule] += 1
            cells = cells_under(box, rows, macros)
            decaps = [cell for cell in cells if cell[5].startswith('sg13g2_decap_')]
            if not decaps:
                without_decap[rule] += 1
                continue
            for decap in decaps:
                centre = decap[0] + decap[2] / 2
                for cell in cells:
                    if cell is decap or cell[1] != decap[1]:
                        continue
                    side = 'left' if cell[0] + cell[2] / 2 < centre else 'right'
                    key = (rule, decap[5], decap[6], side, cell[5], cell[6])
                    pairs[key] += 1
                    examples.setdefault(key, (box, decap[4], cell[4]))

    print(f'{len(paths)} reports, {len(rules)} rules, {sum(per_rule.values())} markers')
    for rule, count in sorted(per_rule.items()):
        print(f'  {rule:12} {count:6} markers, {without_decap[rule]} with no decap cell under them')
    print('decap cell and neighbour in the same row, per marker side')
    print(f"  {'rule':8} {'decap':16} {'orient':6} {'side':5} {'neighbour':22} {'orient':6} {'markers':>7}  example (um)")
    for key, count in sorted(pairs.items(), key=lambda entry: (entry[0][0], -entry[1])):
        rule, decap, decap_orient, side, master, orient = key
        box, decap_name, cell_name = examples[key]
        print(f'  {rule:8} {decap:16} {decap_orient:6} {side:5} {master:22} {orient:6} {count:7}  '
              f'({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) {decap_name} {cell_name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
