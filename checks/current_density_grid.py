"""Average current density of the supply grid against the technology LEF's limits.

    python3 checks/current_density_grid.py --def FINAL_DEF --lef TECH_LEF [--lef MACRO_LEF ...] \
        --current VDD=ir/VDD.current.csv --current VSS=ir/VSS.current.csv [--report FILE] [--json FILE]

The currents are the sign-off ir check's, one row a segment of its grid model, node to node, in
amperes. Widths and cut counts come from the final DEF (special wires, supply pins, vias) and
from the macro LEFs (the SRAMs' supply pins). Each wire segment is judged against the limit times
its width, each via array against the limit times its cut count. The LEF's DCCURRENTDENSITY
AVERAGE is read in mA per um on routing layers and in mA per cut on cut layers.
"""
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

BIN = 10.0
TOLERANCE = 0.002
REACH = 3.0


class Fail(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fail(f'{what} {path}: {error}')
    if not text.strip():
        raise Fail(f'{what} {path}: empty')
    return text


# technology and macro LEFs

def parse_lef(path, layers, order, vias, macros):
    text = read_text(path, 'LEF')
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            name = words[1]
            layer = {'type': None, 'limit': None}
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                inner = lines[index].split('#')[0].split()
                if inner[:1] == ['TYPE']:
                    layer['type'] = inner[1].rstrip(';')
                elif inner[:1] == ['DCCURRENTDENSITY']:
                    if len(inner) != 4 or inner[1] != 'AVERAGE' or inner[3] != ';':
                        raise Fail(f'{path}:{index + 1}: unparsed current density of {name}: {lines[index].strip()}')
                    try:
                        layer['limit'] = float(inner[2])
                    except ValueError:
                        raise Fail(f'{path}:{index + 1}: unparsed current density of {name}: {lines[index].strip()}')
                index += 1
            if index == len(lines):
                raise Fail(f'{path}: layer {name} has no END')
            if name not in layers:
                order.append(name)
            layers[name] = layer
        elif words[:1] == ['VIA'] and len(words) >= 2:
            name = words[1]
            cuts = defaultdict(int)
            current = None
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                inner = lines[index].split()
                if inner[:1] == ['LAYER']:
                    current = inner[1].rstrip(';')
                elif inner[:1] in (['RECT'], ['POLYGON']) and current is not None:
                    cuts[current] += 1
                index += 1
            vias[name] = {'cuts': dict(cuts)}
        elif words[:1] == ['MACRO'] and len(words) == 2:
            name = words[1]
            macro = {'size': None, 'pins': defaultdict(list)}
            pin = None
            layer = None
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ['END', name]:
                inner = lines[index].split()
                if inner[:1] == ['SIZE']:
                    macro['size'] = (float(inner[1]), float(inner[3]))
                elif inner[:1] == ['PIN']:
                    pin = inner[1]
                elif inner[:1] == ['END'] and pin is not None and inner[1:2] == [pin]:
                    pin = None
                elif inner[:1] == ['OBS']:
                    pin = None
                elif inner[:1] == ['LAYER'] and pin is not None:
                    layer = inner[1].rstrip(';')
                elif inner[:1] == ['RECT'] and pin is not None:
                    numbers = [float(value) for value in inner[1:5]]
                    macro['pins'][pin].append((layer, numbers))
                index += 1
            macros[name] = macro
        index += 1


# final DEF

def transform(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient == 'N':
        points = [(x1, y1), (x2, y2)]
    elif orient == 'S':
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == 'FN':
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == 'FS':
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        raise Fail(f'orientation {orient} of a placed cell is not handled')
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def statements(section):
    text = ' '.join(section)
    return [statement.strip() for statement in text.split(';') if statement.strip()]


def section(lines, name, path):
    start = None
    for number, line in enumerate(lines):
        if start is None and line.startswith(name + ' '):
            start = number
        elif start is not None and line.startswith('END ' + name):
            return lines[start + 1:number]
    raise Fail(f'DEF {path}: no {name} section')


def parse_def(path, nets, lef_vias, macros):
    text = read_text(path, 'DEF')
    lines = text.splitlines()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise Fail(f'DEF {path}: no UNITS')
    scale = float(units.group(1))

    def micron(value):
        return int(value) / scale

    # generated vias
    vias = dict(lef_vias)
    try:
        via_lines = section(lines, 'VIAS', path)
    except Fail:
        via_lines = []
    for statement in statements(via_lines):
        match = re.match(r'- (\S+) (.*)$', statement)
        if not match:
            raise Fail(f'DEF {path}: unparsed via {statement[:80]}')
        name, body = match.groups()
        rule = re.search(r'\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ CUTSPACING (\d+) (\d+)', body)
        rowcol = re.search(r'\+ ROWCOL (\d+) (\d+)', body)
        if rule:
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            cut_x, cut_y = micron(rule.group(1)), micron(rule.group(2))
            space_x, space_y = micron(rule.group(6)), micron(rule.group(7))
            enclosure = re.search(r'\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)', body)
            bottom, cut, top = rule.group(3), rule.group(4), rule.group(5)
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            if enclosure:
                ex = max(micron(enclosure.group(1)), micron(enclosure.group(3)))
                ey = max(micron(enclosure.group(2)), micron(enclosure.group(4)))
            else:
                ex = ey = 0.0
            vias[name] = {'cuts': {cut: rows * columns}, 'layers': (bottom, top),
                          'half': (array_x / 2 + ex, array_y / 2 + ey)}
        elif '+ RECT' in body or '+ POLYGON' in body:
            cuts = defaultdict(int)
            for layer in re.findall(r'\+ (?:RECT|POLYGON) (\S+)', body):
                cuts[layer] += 1
            vias[name] = {'cuts': dict(cuts)}
        else:
            raise Fail(f'DEF {path}: unparsed via {name}')

    # macro placements
    placed = {}
    for statement in statements(section(lines, 'COMPONENTS', path)):
        match = re.match(r'- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if match and match.group(2) in macros:
            placed[match.group(1)] = (match.group(2), (micron(match.group(3)), micron(match.group(4))), match.group(5))

    # supply pins of the block
    pin_rects = defaultdict(list)
    for statement in statements(section(lines, 'PINS', path)):
        net = re.search(r'\+ NET (\S+)', statement)
        if not net or net.group(1) not in nets:
            continue
        location = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if not location:
            raise Fail(f'DEF {path}: supply pin of {net.group(1)} without a place')
        if location.group(3) != 'N':
            raise Fail(f'DEF {path}: supply pin of {net.group(1)} in orientation {location.group(3)}')
        x0, y0 = micron(location.group(1)), micron(location.group(2))
        for layer, a, b, c, d in re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
            pin_rects[net.group(1)].append((layer, (x0 + micron(a), y0 + micron(b), x0 + micron(c), y0 + micron(d))))

    # special wiring
    wiring = {}
    for statement in statements(section(lines, 'SPECIALNETS', path)):
        match = re.match(r'- (\S+)', statement)
        if not match or match.group(1) not in nets:
            continue
        name = match.group(1)
        rects = []
        placed_vias = []
        connections = re.findall(r'\( \* (\S+) \)', statement.split('+')[0])
        parts = re.split(r'\+ ROUTED | NEW ', statement)
        header = parts[0]
        if re.search(r'\+ (RECT|POLYGON|FIXED|COVER|SHIELD)', header):
            raise Fail(f'DEF {path}: special net {name} has wiring this check does not read')
        for part in parts[1:]:
            part = re.sub(r' \+ USE \S+.*$', '', part).strip()
            found = re.match(r'(\S+) (\d+) \+ SHAPE \S+ (.*)$', part) or re.match(r'(\S+) (\d+) (\(.*)$', part)
            if not found:
                raise Fail(f'DEF {path}: unparsed wiring of {name}: {part[:80]}')
            layer, width, rest = found.group(1), micron(found.group(2)), found.group(3).strip()
            points = []
            for item in re.findall(r'\( ([^)]*) \)|(\S+)', rest):
                if item[0]:
                    values = item[0].split()
                    if len(values) not in (2, 3):
                        raise Fail(f'DEF {path}: unparsed point of {name}: ({item[0]})')
                    x = points[-1][0] if values[0] == '*' else micron(values[0])
                    y = points[-1][1] if values[1] == '*' else micron(values[1])
                    extension = micron(values[2]) if len(values) == 3 else 0.0
                    points.append((x, y, extension))
                else:
                    via = item[1]
                    if via not in vias or not points:
                        raise Fail(f'DEF {path}: unparsed via {via} in {name}')
                    placed_vias.append((via, points[-1][0], points[-1][1]))
            for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
                half = width / 2
                if ya == yb:
                    rects.append((layer, (min(xa, xb) - (ea if xa <= xb else eb), ya - half,
                                          max(xa, xb) + (eb if xa <= xb else ea), ya + half)))
                elif xa == xb:
                    rects.append((layer, (xa - half, min(ya, yb) - (ea if ya <= yb else eb),
                                          xa + half, max(ya, yb) + (eb if ya <= yb else ea))))
                else:
                    raise Fail(f'DEF {path}: diagonal wire of {name} at ({xa}, {ya})')
        rects.extend(pin_rects[name])
        for instance, (master, origin, orient) in placed.items():
            for pin, shapes in macros[master]['pins'].items():
                if pin in connections:
                    for layer, box in shapes:
                        rects.append((layer, transform(box, origin, orient, macros[master]['size'])))
        wiring[name] = {'rects': rects, 'vias': placed_vias}
    for name in nets:
        if name not in wiring:
            raise Fail(f'DEF {path}: no special wiring of {name}')
    return wiring, vias


# spatial index

def bins(box):
    for i in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
        for j in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
            yield i, j


def index(items):
    table = defaultdict(list)
    for item in items:
        for key in bins(item[1]):
            table[(item[0],) + key].append(item)
    return table


def inside(x, y, box):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def wire_width(table, layer, x0, y0, x1, y1):
    """width that carries the segment: the widest shape over each stretch, the narrowest stretch"""
    horizontal = y0 == y1
    if not horizontal and x0 != x1:
        return oblique_width(table, layer, x0, y0, x1, y1)
    low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    line = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    candidates = {}
    for key in bins(line):
        for item in table.get((layer,) + key, ()):
            box = item[1]
            if horizontal and box[1] - TOLERANCE <= y0 <= box[3] + TOLERANCE and box[0] <= high + TOLERANCE and box[2] >= low - TOLERANCE:
                candidates[id(item)] = (box[0], box[2], box[3] - box[1])
            elif not horizontal and box[0] - TOLERANCE <= x0 <= box[2] + TOLERANCE and box[1] <= high + TOLERANCE and box[3] >= low - TOLERANCE:
                candidates[id(item)] = (box[1], box[3], box[2] - box[0])
    if not candidates:
        return None
    if high - low <= TOLERANCE:
        return max(width for _, _, width in candidates.values())
    cuts = sorted({low, high} | {value for start, end, _ in candidates.values() for value in (start, end) if low < value < high})
    narrowest = None
    for start, end in zip(cuts, cuts[1:]):
        middle = (start + end) / 2
        widest = max((width for a, b, width in candidates.values() if a - TOLERANCE <= middle <= b + TOLERANCE), default=None)
        if widest is None:
            return None
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return narrowest


def oblique_width(table, layer, x0, y0, x1, y1):
    """a segment between nodes of two shapes, such as a rail and a cell's pin finger: the narrower shape"""
    sides = []
    for x, y in ((x0, y0), (x1, y1)):
        found = [min(box[2] - box[0], box[3] - box[1]) for key in bins((x, y, x, y))
                 for _, box in table.get((layer,) + key, ()) if inside(x, y, box)]
        if not found:
            return None
        sides.extend(found)
    return min(sides)


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def nearest_via(table, pair, node0, node1):
    """the grid model puts a via's nodes near, not always inside, the array: take the closest array"""
    best = None
    for node in (node0, node1):
        search = (node[0] - REACH, node[1] - REACH, node[0] + REACH, node[1] + REACH)
        for key in bins(search):
            for entry in table.get(pair + key, ()):
                box = entry[1]
                near = min(box_distance(*node0, box), box_distance(*node1, box))
                if near > REACH:
                    continue
                score = box_distance(*node0, box) + box_distance(*node1, box)
                if best is None or score < best[0]:
                    best = (score, entry)
    return None if best is None else best[1]


# the check

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--current', action='append', required=True, help='NET=FILE')
    parser.add_argument('--worst', type=int, default=3)
    parser.add_argument('--report')
    parser.add_argument('--json')
    args = parser.parse_args()
    out = []

    def say(line=''):
        out.append(line)
        print(line)

    try:
        layers, order, lef_vias, macros = {}, [], {}, {}
        for path in args.lef:
            parse_lef(path, layers, order, lef_vias, macros)
        limited = [name for name in order if layers[name]['type'] in ('ROUTING', 'CUT')]
        if not limited:
            raise Fail('no routing or cut layer in the LEFs')
        currents = {}
        for item in args.current:
            if '=' not in item:
                raise Fail(f'--current {item}: expected NET=FILE')
            net, path = item.split('=', 1)
            currents[net] = path
        wiring, vias = parse_def(args.def_file, set(currents), lef_vias, macros)
        result = judge(args, layers, order, vias, wiring, currents, say)
    except Fail as error:
        say(f'current density grid: FAIL: {error}')
        write(args, out, {'pass': False, 'error': str(error)})
        return 1
    write(args, out, result)
    return 0 if result['pass'] else 1


def write(args, out, result):
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(out) + '\n')
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(result, handle, indent=1)


def cut_between(order, layers, bottom, top):
    try:
        start, end = order.index(bottom), order.index(top)
    except ValueError:
        return None
    if start > end:
        start, end = end, start
    between = [name for name in order[start + 1:end] if layers[name]['type'] == 'CUT']
    return between[0] if len(between) == 1 else None


def judge(args, layers, order, vias, wiring, currents, say):
    worst = {}
    counts = defaultdict(int)
    over = []
    failures = []

    def keep(layer, milliamperes, capacity, net, place, detail):
        ratio = milliamperes / capacity
        counts[layer] += 1
        entry = {'ratio': ratio, 'net': net, 'layer': layer, 'x': round(place[0], 3), 'y': round(place[1], 3),
                 'current_ma': milliamperes, 'capacity_ma': capacity, 'detail': detail}
        if ratio > 1.0:
            over.append(entry)
        kept = worst.setdefault(layer, [])
        if len(kept) < args.worst or ratio > kept[-1]['ratio']:
            kept.append(entry)
            kept.sort(key=lambda item: -item['ratio'])
            del kept[args.worst:]

    for net, path in currents.items():
        array_current = {}
        rects = index(wiring[net]['rects'])
        via_table = defaultdict(list)
        for name, x, y in wiring[net]['vias']:
            definition = vias[name]
            if 'layers' not in definition:
                raise Fail(f'via {name} of {net}: layers unknown')
            half = definition['half']
            box = (x - half[0], y - half[1], x + half[0], y + half[1])
            for key in bins(box):
                via_table[definition['layers'] + key].append((name, box, x, y))
        text = read_text(path, 'current file')
        rows = csv.reader(text.splitlines())
        header = next(rows)
        expected = ['Node0 Layer', 'Node0 X location', 'Node0 Y location', 'Node1 Layer', 'Node1 X location',
                    'Node1 Y location', 'Current']
        if [column.strip() for column in header] != expected:
            raise Fail(f'{path}: unexpected header {header}')
        rows_read = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise Fail(f'{path}:{number}: unparsed line')
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                amperes = abs(float(row[6]))
            except ValueError:
                raise Fail(f'{path}:{number}: unparsed line')
            if not math.isfinite(amperes):
                raise Fail(f'{path}:{number}: current {row[6]}')
            rows_read += 1
            milliamperes = amperes * 1e3
            if layer0 == layer1:
                layer = layer0
                if layer not in layers or layers[layer]['limit'] is None:
                    raise Fail(f'{path}:{number}: layer {layer} has no current density limit')
                width = wire_width(rects, layer, x0, y0, x1, y1)
                if width is None:
                    raise Fail(f'{path}:{number}: {net} segment on {layer} ({x0}, {y0}) to ({x1}, {y1}) lies on no wire of the database')
                place = ((x0 + x1) / 2, (y0 + y1) / 2)
                detail = f'width {width:.3f} um'
            else:
                cut = cut_between(order, layers, layer0, layer1)
                if cut is None:
                    raise Fail(f'{path}:{number}: no single cut layer between {layer0} and {layer1}')
                layer = cut
                if layers[cut]['limit'] is None:
                    raise Fail(f'{path}:{number}: layer {cut} has no current density limit')
                pair = (layer0, layer1) if order.index(layer0) < order.index(layer1) else (layer1, layer0)
                found = nearest_via(via_table, pair, (x0, y0), (x1, y1))
                if found is None or vias[found[0]]['cuts'].get(cut, 0) == 0:
                    raise Fail(f'{path}:{number}: {net} via {layer0} to {layer1} at ({x1}, {y1}) matches no via array of the database')
                # an array that the model joins to several nodes carries the sum
                array_current[id(found)] = array_current.get(id(found), (found, cut, 0.0))[:2] + (
                    array_current.get(id(found), (None, None, 0.0))[2] + milliamperes,)
                continue
            keep(layer, milliamperes, layers[layer]['limit'] * width, net, place, detail)
        if rows_read == 0:
            raise Fail(f'{path}: no segment')
        counts[net + ' segments'] = rows_read
        for (name, box, x, y), cut, milliamperes in array_current.values():
            cuts = vias[name]['cuts'][cut]
            keep(cut, milliamperes, layers[cut]['limit'] * cuts, net, (x, y), f'{cuts} cuts ({name})')
        counts[net + ' arrays'] = len(array_current)
        counts[net + ' arrays without current'] = len(wiring[net]['vias']) - len(array_current)

    say('supply grid current density, average limits of the technology LEF')
    say(f'{"layer":10} {"limit":>12} {"segments":>9} {"worst":>7}  {"current":>10} {"capacity":>10}  net  place  element')
    for layer in order:
        if layer not in worst:
            continue
        unit = 'mA/cut' if layers[layer]['type'] == 'CUT' else 'mA/um'
        top = worst[layer][0]
        say(f'{layer:10} {layers[layer]["limit"]:>5g} {unit:6} {counts[layer]:>9} {top["ratio"]:>7.4f}  '
            f'{top["current_ma"]:>7.4f} mA {top["capacity_ma"]:>7.3f} mA  {top["net"]}  ({top["x"]:.2f}, {top["y"]:.2f})  {top["detail"]}')
    for net in currents:
        say(f'{net}: {counts[net + " segments"]} segments of the grid model, {counts[net + " arrays"]} via arrays with current, '
            f'{counts[net + " arrays without current"]} without')
    for entry in sorted(over, key=lambda item: -item['ratio'])[:20]:
        failures.append(f'{entry["net"]} {entry["layer"]} at ({entry["x"]:.2f}, {entry["y"]:.2f}): '
                        f'{entry["current_ma"]:.4f} mA against {entry["capacity_ma"]:.4f} mA ({entry["detail"]})')
    for line in failures:
        say('over the limit: ' + line)
    if over:
        say(f'current density grid: FAIL: {len(over)} segments over their limit')
    else:
        say('current density grid: PASS')
    return {'pass': not over, 'over': len(over), 'segments': dict(counts),
            'worst': {layer: entries for layer, entries in worst.items()}}


if __name__ == '__main__':
    sys.exit(main())
