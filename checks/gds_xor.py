#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FRONT_END = ['Activ', 'GatPoly', 'NWell', 'pSD', 'nSD', 'ThickGateOx', 'SalBlock', 'Cont']
METAL_OR_VIA = re.compile(r'^(Metal\d|TopMetal\d|Via\d|TopVia\d)\.')

layouts = []
store = None


def kit_layers(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter('properties'):
        name = properties.findtext('name')
        match = re.match(r'\s*(\d+)/(\d+)', properties.findtext('source') or '')
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def xor(spec):
    global store
    if store is None:
        store = db.DeepShapeStore()
    regions = [db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*spec)), store) for layout in layouts]
    return spec, (regions[0] ^ regions[1]).count()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before', help='GDS of the released revision')
    parser.add_argument('after', help='GDS of the metal-only revision')
    parser.add_argument('--layers', required=True, help="the kit's layer table (sg13g2.lyp)")
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    for path in (args.before, args.after, args.layers):
        if not os.path.isfile(path):
            print(f'gds_xor: no file {path}')
            return 1
    names = kit_layers(args.layers)
    numbers = {name: spec for spec, name in names.items()}
    missing = [name for name in FRONT_END if f'{name}.drawing' not in numbers]
    if missing:
        print(f"gds_xor: the layer table has no {', '.join(missing)}")
        return 1

    # both layouts are read before the workers fork, so they share them
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            print(f'gds_xor: {path} has {len(layout.top_cells())} top cells, one expected')
            return 1
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        print(f'gds_xor: database units differ, {layouts[0].dbu} and {layouts[1].dbu}')
        return 1

    specs = {numbers[f'{name}.drawing'] for name in FRONT_END}
    for path, layout in zip((args.before, args.after), layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                print(f'gds_xor: {path} holds a layer without a number ({info.name})')
                return 1
            specs.add((info.layer, info.datatype))

    results = {}
    with multiprocessing.get_context('fork').Pool(args.threads) as pool:
        for spec, count in pool.imap_unordered(xor, sorted(specs)):
            results[spec] = count
    unread = specs - set(results)
    if unread:
        print(f"gds_xor: no result for {', '.join(f'{layer}/{datatype}' for layer, datatype in sorted(unread))}")
        return 1

    base = {spec: count for spec, count in results.items() if not METAL_OR_VIA.match(names.get(spec, ''))}
    metal = {spec: count for spec, count in results.items() if spec not in base}
    print(f'{args.before} ({layouts[0].top_cell().name}) against {args.after} ({layouts[1].top_cell().name})')
    print(f'{len(base)} base layers, XOR shapes:')
    for spec, count in sorted(base.items()):
        print(f"  {names.get(spec, 'not in the layer table'):24} {spec[0]:>3}/{spec[1]:<3} {count}")
    differing = {spec: count for spec, count in metal.items() if count}
    print(f'{len(metal)} metal and via layers, {len(differing)} differ:')
    for spec, count in sorted(differing.items()):
        print(f'  {names[spec]:24} {spec[0]:>3}/{spec[1]:<3} {count}')

    failed = sorted(spec for spec, count in base.items() if count)
    print(f'{time.time() - start:.0f} s, {args.threads} workers')
    if failed:
        print(f"GDS XOR FAIL: {', '.join(names.get(spec, f'{spec[0]}/{spec[1]}') for spec in failed)} differ")
        return 1
    print('GDS XOR PASS: the base layers are equal')
    return 0


if __name__ == '__main__':
    sys.exit(main())
