#!/usr/bin/env python3
"""Antenna statements of the block's abstract LEF against the final DEF and the cell and SRAM LEFs."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# metal areas may differ by this much, relative or absolute (um^2), whichever is larger
METAL_RELATIVE = 0.001
METAL_ABSOLUTE = 0.001
# gate, diffusion and cut areas are written with six decimals
AREA_ABSOLUTE = 1e-6 + 5e-7
SUPPLY_USES = ('POWER', 'GROUND')


class CheckError(Exception):
    pass


def read_text(path, what):
    file = Path(path)
    if not file.is_file():
        raise CheckError(f'{what} {path}: missing')
    text = file.read_text(errors='replace')
    if not text.strip():
        raise CheckError(f'{what} {path}: empty')
    return text


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f'{where}: not a number: {token!r}') from None


def union_area(rects):
    """Area of a union of rectangles (x0, y0, x1, y1), each shared point counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


# library LEFs

class Library:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.pins = {}
        self.dbu = None


def lef_tokens(text):
    text = re.sub(r'#[^\n]*', ' ', text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ';':
            if current:
                yield current
            current = []
        else:
            current.append(token)


def find_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == 'END' and tokens[index + 1] == name:
            return index
    raise CheckError(f'LEF {path}: no END {name}')


def parse_library(path, library):
    tokens = lef_tokens(read_text(path, 'LEF'))
    index = 0
    found = False
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword == 'END' and index + 1 < len(tokens) and tokens[index + 1].upper() == 'LIBRARY':
            break
        if keyword in ('LAYER', 'VIA', 'VIARULE', 'MACRO', 'SITE', 'NONDEFAULTRULE'):
            name = tokens[index + 1]
            end = find_end(tokens, index + 2, name, path)
            body = tokens[index + 2:end]
            if keyword == 'LAYER':
                parse_layer(name, body, library, path)
            elif keyword == 'VIA':
                library.vias[name] = parse_via(name, body, path)
            elif keyword == 'MACRO':
                parse_macro(name, body, library, path)
            found = True
            index = end + 2
        elif keyword in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
            end = index + 1
            while end < len(tokens) - 1 and not (tokens[end] == 'END' and tokens[end + 1].upper() == keyword):
                if keyword == 'UNITS' and tokens[end] == 'DATABASE' and tokens[end + 1] == 'MICRONS':
                    library.dbu = int(number(tokens[end + 2], f'LEF {path} DATABASE MICRONS'))
                end += 1
            index = end + 2
        else:
            while index < len(tokens) and tokens[index] != ';':
                index += 1
            index += 1
    if not found:
        raise CheckError(f'LEF {path}: no LAYER, VIA or MACRO')


def parse_layer(name, body, library, path):
    layer = {'type': None, 'width': None}
    for statement in statements(body):
        if statement[0] == 'TYPE':
            layer['type'] = statement[1].upper()
        elif statement[0] == 'WIDTH' and len(statement) == 2:
            layer['width'] = number(statement[1], f'LEF {path} layer {name} WIDTH')
    if name not in library.layers:
        library.layer_order.append(name)
    library.layers[name] = layer


def parse_via(name, body, path):
    rects = []
    layer = None
    for statement in statements(body):
        if statement[0] in ('DEFAULT', 'GENERATED'):
            statement = statement[1:]
        if not statement:
            continue
        if statement[0] == 'LAYER':
            layer = statement[1]
        elif statement[0] == 'RECT':
            values = [number(value, f'LEF {path} via {name}') for value in statement[1:] if value != 'MASK']
            if layer is None or len(values) != 4:
                raise CheckError(f'LEF {path} via {name}: unparsed RECT {" ".join(statement)}')
            rects.append((layer, *values))
        elif statement[0] in ('POLYGON', 'VIARULE'):
            raise CheckError(f'LEF {path} via {name}: {statement[0]} is not read')
    return rects


def parse_macro(name, body, library, path):
    index = 0
    while index < len(body):
        if body[index] == 'PIN':
            pin = body[index + 1]
            end = find_end(body, index + 2, pin, path)
            areas = {'gate': 0.0, 'diff': 0.0}
            for statement in statements(body[index + 2:end]):
                kind = {'ANTENNAGATEAREA': 'gate', 'ANTENNADIFFAREA': 'diff'}.get(statement[0])
                if kind:
                    # several entries give the area connected by each layer, so the largest is the pin's
                    value = number(statement[1], f'LEF {path} {name} {pin} {statement[0]}')
                    areas[kind] = max(areas[kind], value)
            library.pins[(name, pin)] = areas
            index = end + 2
        elif body[index] == 'OBS':
            while index < len(body) and body[index] != 'END':
                index += 1
            index += 1
        else:
            index += 1


def via_rects_from_rule(name, options, where):
    """Rectangles of a DEF via given by VIARULE, CUTSIZE, CUTSPACING, ENCLOSURE and ROWCOL."""
    try:
        cut_x, cut_y = (int(value) for value in options['CUTSIZE'])
        bottom, cut, top = options['LAYERS']
        space_x, space_y = (int(value) for value in options['CUTSPACING'])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options['ENCLOSURE'])
        rows, columns = (int(value) for value in options.get('ROWCOL', ('1', '1')))
    except (KeyError, ValueError):
        raise CheckError(f'{where} via {name}: unparsed rule') from None
    if 'ORIGIN' in options or 'OFFSET' in options or 'PATTERN' in options:
        raise CheckError(f'{where} via {name}: ORIGIN, OFFSET and PATTERN are not read')
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    rects = []
    for row in range(rows):
        for column in range(columns):
            x0 = -width // 2 + column * (cut_x + space_x)
            y0 = -height // 2 + row * (cut_y + space_y)
            rects.append((cut, x0, y0, x0 + cut_x, y0 + cut_y))
    rects.append((bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y))
    rects.append((top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))
    return rects


# final DEF

class Design:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.pins = {}
        self.rules = {}
        self.vias = {}
        self.nets = {}


def def_tokens(text):
    return re.findall(r'\(|\)|;|[^\s();]+', text)


def parse_def(path):
    design = Design()
    lines = read_text(path, 'DEF').split('\n')
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        keyword = line.split(' ', 1)[0]
        if keyword == 'UNITS':
            design.dbu = int(line.split()[3])
        elif keyword in ('COMPONENTS', 'PINS', 'VIAS', 'NONDEFAULTRULES', 'NETS'):
            seen.add(keyword)
            index = parse_section(keyword, lines, index + 1, design, path)
        index += 1
    for keyword in ('COMPONENTS', 'PINS', 'NETS'):
        if keyword not in seen:
            raise CheckError(f'DEF {path}: no {keyword} section')
    if design.dbu is None:
        raise CheckError(f'DEF {path}: no UNITS')
    return design


def parse_section(keyword, lines, start, design, path):
    end = f'END {keyword}'
    index = start
    current = []
    while index < len(lines) and not lines[index].startswith(end):
        line = lines[index]
        index += 1
        if keyword == 'COMPONENTS':
            if line.startswith('    - '):
                words = line.split()
                design.components[words[1]] = words[2]
            continue
        if keyword == 'NETS' and not current and '( PIN ' not in line:
            # nets without a block pin are skipped up to their end
            if not line.rstrip().endswith(';'):
                while index < len(lines) and not lines[index].rstrip().endswith(';'):
                    index += 1
                index += 1
            continue
        current.append(line)
        if line.rstrip().endswith(';'):
            text = ' '.join(current)
            current = []
            if keyword == 'PINS':
                parse_pin(def_tokens(text), design, path)
            elif keyword == 'VIAS':
                parse_def_via(def_tokens(text), design, path)
            elif keyword == 'NONDEFAULTRULES':
                parse_rule(def_tokens(text), design, path)
            elif keyword == 'NETS':
                parse_net(def_tokens(text), design, path)
    if index >= len(lines):
        raise CheckError(f'DEF {path}: no {end}')
    return index


ORIENT = {'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x),
          'E': lambda x, y: (y, -x), 'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
          'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x)}


def parse_pin(tokens, design, path):
    name = tokens[1]
    pin = {'net': None, 'use': 'SIGNAL', 'shapes': [], 'place': None}
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ('+', ';', 'PORT', 'SPECIAL'):
            index += 1
        elif token in ('NET', 'USE', 'DIRECTION'):
            pin[token.lower()] = tokens[index + 1]
            index += 2
        elif token == 'LAYER':
            layer = tokens[index + 1]
            values = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r'-?\d+', value)][:4]
            if len(values) != 4:
                raise CheckError(f'DEF {path} pin {name}: unparsed LAYER shape')
            shapes.append((layer, *values))
            index = tokens.index(')', tokens.index(')', index) + 1) + 1
        elif token in ('FIXED', 'PLACED', 'COVER'):
            pin['place'] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
        else:
            raise CheckError(f'DEF {path} pin {name}: unparsed {token!r}')
    if pin['use'] not in SUPPLY_USES:
        if pin['place'] is None or pin['place'][2] not in ORIENT:
            raise CheckError(f'DEF {path} pin {name}: no placement')
        x, y, orient = pin['place']
        for layer, x0, y0, x1, y1 in shapes:
            ax, ay = ORIENT[orient](x0, y0)
            bx, by = ORIENT[orient](x1, y1)
            pin['shapes'].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    design.pins[name] = pin


def parse_def_via(tokens, design, path):
    name = tokens[1]
    options = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] == '+':
            key = tokens[index + 1]
            if key in ('RECT', 'POLYGON'):
                if key == 'POLYGON':
                    raise CheckError(f'DEF {path} via {name}: POLYGON is not read')
                layer = tokens[index + 2]
                values = [int(value) for value in tokens[index + 3:index + 13] if re.fullmatch(r'-?\d+', value)][:4]
                rects.append((layer, *values))
                index = tokens.index(')', tokens.index(')', index) + 1) + 1
                continue
            values = []
            index += 2
            while index < len(tokens) and tokens[index] not in ('+', ';'):
                values.append(tokens[index])
                index += 1
            options[key] = values
        else:
            index += 1
    design.vias[name] = rects if rects else via_rects_from_rule(name, options, f'DEF {path}')


def parse_rule(tokens, design, path):
    name = tokens[1]
    widths = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == 'LAYER':
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] not in ('+', ';'):
                if tokens[index] == 'WIDTH':
                    widths[layer] = int(tokens[index + 1])
                elif tokens[index] == 'WIREEXT':
                    raise CheckError(f'DEF {path} rule {name}: WIREEXT is not read')
                index += 2 if tokens[index] in ('WIDTH', 'SPACING', 'DIAGWIDTH') else 1
        else:
            index += 1
    design.rules[name] = widths


def parse_net(tokens, design, path):
    name = tokens[1]
    net = {'connections': [], 'rule': None, 'paths': []}
    index = 2
    while index < len(tokens) and tokens[index] == '(':
        net['connections'].append((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(')', index) + 1
    paths = []
    while index < len(tokens):
        token = tokens[index]
        if token == '+':
            key = tokens[index + 1]
            if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                paths.append([])
                index += 2
            elif key in ('USE', 'SOURCE', 'WEIGHT', 'PATTERN', 'NONDEFAULTRULE', 'SHIELDNET', 'ESTCAP'):
                if key == 'NONDEFAULTRULE':
                    net['rule'] = tokens[index + 2]
                index += 3
            else:
                raise CheckError(f'DEF {path} net {name}: unparsed + {key}')
        elif token == 'NEW':
            paths.append([])
            index += 1
        elif token == ';':
            index += 1
        elif paths:
            paths[-1].append(token)
            index += 1
        else:
            raise CheckError(f'DEF {path} net {name}: unparsed {token!r}')
    net['paths'] = paths
    design.nets[name] = net


def net_shapes(net, design, library, where):
    """Metal rectangles by layer and cut area by layer of a net's routing, in database units."""
    metal = defaultdict(list)
    cut = defaultdict(int)
    rules = design.rules.get(net['rule'], {}) if net['rule'] else {}

    def width_on(layer, taper):
        if layer not in library.layers or library.layers[layer]['type'] != 'ROUTING':
            raise CheckError(f'{where}: {layer} is not a routing layer')
        default = round(library.layers[layer]['width'] * design.dbu)
        return default if taper else rules.get(layer, default)

    for path in net['paths']:
        layer = path[0]
        index = 1
        taper = False
        if index < len(path) and path[index] == 'TAPER':
            taper = True
            index += 1
        point = None
        while index < len(path):
            token = path[index]
            width = width_on(layer, taper)
            if token == '(':
                close = path.index(')', index)
                values = path[index + 1:close]
                if len(values) not in (2, 3):
                    raise CheckError(f'{where}: unparsed point {" ".join(values)}')
                x = point[0] if values[0] == '*' and point else int(values[0])
                y = point[1] if values[1] == '*' and point else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if point is not None:
                    (x0, y0, e0), (x1, y1, e1) = sorted([point, (x, y, extension)],
                                                        key=lambda entry: (entry[0], entry[1]))
                    e0 = width // 2 if e0 is None else e0
                    e1 = width // 2 if e1 is None else e1
                    half = width // 2
                    if y0 == y1:
                        metal[layer].append((x0 - e0, y0 - half, x1 + e1, y0 + half))
                    elif x0 == x1:
                        metal[layer].append((x0 - half, y0 - e0, x0 + half, y1 + e1))
                    else:
                        raise CheckError(f'{where}: diagonal segment')
                point = (x, y, extension)
                index = close + 1
            elif token == 'RECT' and point is not None:
                values = [int(value) for value in path[index + 2:index + 6]]
                metal[layer].append((point[0] + values[0], point[1] + values[1],
                                     point[0] + values[2], point[1] + values[3]))
                index += 7
            elif (token in library.vias or token in design.vias) and point is not None:
                if token in design.vias:
                    rects = design.vias[token]
                else:
                    rects = [(via_layer, round(x0 * design.dbu), round(y0 * design.dbu),
                              round(x1 * design.dbu), round(y1 * design.dbu))
                             for via_layer, x0, y0, x1, y1 in library.vias[token]]
                index += 1
                if index < len(path) and path[index] in ORIENT:
                    if path[index] != 'N':
                        raise CheckError(f'{where}: via {token} is rotated')
                    index += 1
                metals = []
                for via_layer, x0, y0, x1, y1 in rects:
                    if library.layers[via_layer]['type'] == 'CUT':
                        cut[via_layer] += (x1 - x0) * (y1 - y0)
                    else:
                        metal[via_layer].append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                        if via_layer not in metals:
                            metals.append(via_layer)
                if layer not in metals or len(metals) != 2:
                    raise CheckError(f'{where}: via {token} does not land on {layer}')
                layer = metals[1] if metals[0] == layer else metals[0]
                point = (point[0], point[1], None)
            else:
                raise CheckError(f'{where}: unparsed {token!r}')
    return metal, cut


# abstract LEF

PIN_KEYWORDS = ('DIRECTION', 'USE', 'SHAPE', 'PORT', 'LAYER', 'RECT', 'POLYGON', 'END')
OTHER_KEYWORDS = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'UNITS', 'DATABASE', 'END', 'MACRO', 'FOREIGN',
                  'CLASS', 'SIZE', 'ORIGIN', 'SYMMETRY', 'SITE', 'OBS', 'LAYER', 'RECT', 'POLYGON', 'PROPERTY')


def parse_abstract(path):
    pins = {}
    pin = None
    for number_, raw in enumerate(read_text(path, 'abstract LEF').split('\n'), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f'abstract {path} line {number_}'
        if pin is None:
            if words[0] == 'PIN' and len(words) == 2:
                pin = {'name': words[1], 'use': 'SIGNAL', 'metal': {}, 'cut': {}, 'diff': None, 'gate': None,
                       'model': False, 'ratios': 0, 'layers': [], 'in_port': False}
                if words[1] in pins:
                    raise CheckError(f'{where}: pin {words[1]} given twice')
                pins[words[1]] = pin
            elif words[0] not in OTHER_KEYWORDS:
                raise CheckError(f'{where}: unparsed line: {line}')
            continue
        if words == ['END', pin['name']]:
            pin = None
            continue
        if words[-1] != ';' and words[0] not in ('PORT', 'END'):
            raise CheckError(f'{where}: unparsed line: {line}')
        keyword = words[0]
        antenna = re.fullmatch(r'(ANTENNAPARTIALMETALAREA|ANTENNAPARTIALCUTAREA|ANTENNADIFFAREA|ANTENNAGATEAREA)'
                               r' (\S+) LAYER (\S+) ;', line)
        if antenna:
            kind, value, layer = antenna.groups()
            value = number(value, where)
            if kind == 'ANTENNAPARTIALMETALAREA':
                target = pin['metal']
            elif kind == 'ANTENNAPARTIALCUTAREA':
                target = pin['cut']
            else:
                key = 'diff' if kind == 'ANTENNADIFFAREA' else 'gate'
                if pin[key] is not None:
                    raise CheckError(f'{where}: {kind} given twice')
                if key == 'gate' and not pin['model']:
                    raise CheckError(f'{where}: ANTENNAGATEAREA before ANTENNAMODEL')
                pin[key] = (value, layer)
                continue
            if layer in target:
                raise CheckError(f'{where}: {kind} on {layer} given twice')
            target[layer] = value
        elif re.fullmatch(r'ANTENNAMAX(AREA|SIDEAREA|CUT)CAR \S+ LAYER \S+ ;', line):
            # the writer's cumulative ratios inside the block are carried over unchecked
            if pin['gate'] is None:
                raise CheckError(f'{where}: {keyword} without ANTENNAGATEAREA before it')
            number(words[1], where)
            pin['ratios'] += 1
        elif line == 'ANTENNAMODEL OXIDE1 ;':
            pin['model'] = True
        elif keyword == 'USE':
            pin['use'] = words[1]
        elif keyword == 'PORT':
            pin['in_port'] = True
        elif keyword == 'LAYER' and pin['in_port']:
            pin['layers'].append(words[1])
        elif keyword in PIN_KEYWORDS:
            pass
        else:
            raise CheckError(f'{where}: unparsed line: {line}')
    if pin is not None:
        raise CheckError(f'abstract {path}: pin {pin["name"]} has no END')
    if not pins:
        raise CheckError(f'abstract {path}: no pins')
    return pins


# comparison

def expected_figures(name, design, library):
    pin = design.pins[name]
    net = design.nets.get(pin['net'])
    where = f'net {pin["net"]} of pin {name}'
    if net is None:
        raise CheckError(f'{where}: not in the DEF NETS section')
    gate = diff = 0.0
    loads = []
    for instance, terminal in net['connections']:
        if instance == 'PIN':
            continue
        master = design.components.get(instance)
        if master is None:
            raise CheckError(f'{where}: instance {instance} not in COMPONENTS')
        areas = library.pins.get((master, terminal))
        if areas is None:
            raise CheckError(f'{where}: no LEF pin {master} {terminal}')
        gate += areas['gate']
        diff += areas['diff']
        loads.append((instance, master, terminal, areas['gate'], areas['diff']))
    metal_rects, cut = net_shapes(net, design, library, where)
    ports = defaultdict(list)
    for layer, *rect in pin['shapes']:
        ports[layer].append(tuple(rect))
    square = design.dbu * design.dbu
    metal = {}
    for layer, rects in metal_rects.items():
        area = union_area(rects + ports[layer]) - union_area(ports[layer])
        if area > 0:
            metal[layer] = area / square
    if not loads and net['paths']:
        raise CheckError(f'{where}: routed, but connects no instance')
    pin_layer = pin['shapes'][0][0] if pin['shapes'] else None
    if not loads and not metal and pin_layer:
        metal[pin_layer] = 0.0
    return {'gate': gate, 'diff': diff, 'metal': metal, 'cut': {layer: area / square for layer, area in cut.items()},
            'loads': loads, 'pin_layer': pin['shapes'][0][0] if pin['shapes'] else None}


def compare(name, written, expected, library, deviations):
    faults = []

    def close_metal(a, b):
        return abs(a - b) <= max(METAL_ABSOLUTE, METAL_RELATIVE * max(a, b))

    for key, label in (('gate', 'ANTENNAGATEAREA'), ('diff', 'ANTENNADIFFAREA')):
        value = expected[key]
        given = written[key]
        if value > 0 and given is None:
            faults.append(f'{label} missing (expected {value:.6f})')
        elif value == 0 and given is not None:
            faults.append(f'{label} {given[0]:.6f} on a net without any')
        elif given is not None and abs(given[0] - value) > AREA_ABSOLUTE:
            faults.append(f'{label} {given[0]:.6f}, expected {value:.6f}')
    if written['gate'] is not None and written['gate'][1] != expected['pin_layer']:
        faults.append(f'ANTENNAGATEAREA on {written["gate"][1]}, not on the pin layer {expected["pin_layer"]}')
    if written['diff'] is not None and expected['metal']:
        top = max(expected['metal'], key=library.layer_order.index)
        if written['diff'][1] != top:
            faults.append(f'ANTENNADIFFAREA on {written["diff"][1]}, not on the top layer {top}')
    for layer in sorted(set(expected['metal']) | set(written['metal']), key=library.layer_order.index):
        value = expected['metal'].get(layer)
        given = written['metal'].get(layer)
        if given is None:
            faults.append(f'ANTENNAPARTIALMETALAREA missing on {layer} (expected {value:.6f})')
        elif value is None:
            faults.append(f'ANTENNAPARTIALMETALAREA {given:.6f} on {layer}, which has no metal of the net')
        elif not close_metal(given, value):
            faults.append(f'ANTENNAPARTIALMETALAREA {given:.6f} on {layer}, expected {value:.6f}')
        else:
            deviations.append(abs(given - value))
    for layer in sorted(set(expected['cut']) | set(written['cut']), key=library.layer_order.index):
        value = expected['cut'].get(layer)
        given = written['cut'].get(layer)
        if given is None:
            faults.append(f'ANTENNAPARTIALCUTAREA missing on {layer} (expected {value:.6f})')
        elif value is None:
            faults.append(f'ANTENNAPARTIALCUTAREA {given:.6f} on {layer}, which has no cut of the net')
        elif abs(given - value) > AREA_ABSOLUTE:
            faults.append(f'ANTENNAPARTIALCUTAREA {given:.6f} on {layer}, expected {value:.6f}')
    if not expected['metal'] and expected['loads']:
        faults.append('net has no routing inside the block')
    if not any(written[key] for key in ('gate', 'diff', 'metal', 'cut')):
        faults.append('no antenna statement')
    return [f'{name}: {fault}' for fault in faults]


def describe(name, expected, library):
    loads = ' + '.join(f'{instance} ({master} {terminal}: gate {gate:.4f}, diff {diff:.4f})'
                       for instance, master, terminal, gate, diff in expected['loads'])
    metal = ', '.join(f'{layer} {expected["metal"][layer]:.6f}'
                      for layer in sorted(expected['metal'], key=library.layer_order.index))
    cut = ', '.join(f'{layer} {expected["cut"][layer]:.6f}'
                    for layer in sorted(expected['cut'], key=library.layer_order.index))
    return (f'{name}: gate {expected["gate"]:.6f} diff {expected["diff"]:.6f} from {loads}\n'
            f'    metal {metal}\n    cut {cut}')


def run(args):
    library = Library()
    for path in args.lef:
        parse_library(path, library)
    for layer in library.layers.values():
        if layer['type'] == 'ROUTING' and layer['width'] is None:
            raise CheckError('LEF: a routing layer has no WIDTH')
    design = parse_def(args.def_file)
    written = parse_abstract(args.abstract)
    signal = sorted(name for name, pin in design.pins.items() if pin['use'] not in SUPPLY_USES)
    faults = []
    deviations = [0.0]
    for name in sorted(set(written) - set(design.pins)):
        faults.append(f'{name}: in the abstract, not in the DEF')
    for name in signal:
        if name not in written:
            faults.append(f'{name}: signal pin missing from the abstract')
            continue
        expected = expected_figures(name, design, library)
        faults += compare(name, written[name], expected, library, deviations)
        if name in args.show:
            print(describe(name, expected, library))
    for name in args.show:
        if name not in signal:
            raise CheckError(f'pin {name} to show is not a signal pin of the DEF')
    for fault in faults:
        print(fault)
    print(f'largest difference of a metal area within the tolerance: {max(deviations):.6f} um^2')
    carried = sum(1 for pin in written.values() if pin['ratios'])
    print(f'pins with the writer\'s cumulative ratios, not checked: {carried}')
    if faults:
        print(f'abstract antenna check: FAIL: {len(faults)} faults on {len(signal)} signal pins')
        return 1
    print(f'abstract antenna check: PASS on {len(signal)} signal pins')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--abstract', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='technology, cell and SRAM LEFs')
    parser.add_argument('--show', action='append', default=[], help='print the worked figures of a pin')
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print(f'abstract antenna check: FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
