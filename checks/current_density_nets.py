#!/usr/bin/env python3
"""Average current density of the signal and clock nets of a final layout."""
import argparse
import bisect
import json
import re
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
WIRE_KEYWORDS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
NET_OPTIONS_WITH_VALUE = ('USE', 'SOURCE', 'WEIGHT', 'XTALK', 'PATTERN', 'ESTCAP', 'SHIELDNET',
                          'FREQUENCY', 'ORIGINAL', 'NONDEFAULTRULE')
WORST_FEW = 5
NOTE = 'RMS and peak current are not judged, because the LEF gives average (DC) limits only.'


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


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


# lef

class Lef:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}


def lef_tokens(text):
    text = re.sub(r'#[^\n]*', ' ', text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def find_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index].upper() == 'END' and tokens[index + 1] == name:
            return index
    raise CheckError(f'LEF {path}: no END {name}')


def statements(tokens):
    current = []
    for token in tokens:
        if token == ';':
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def parse_lef(path, lef):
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
            if body and body[0].upper() in ('DEFAULT', 'GENERATED', 'GENERATE'):
                body = body[1:]
            if keyword == 'LAYER':
                parse_lef_layer(name, body, lef, path)
            elif keyword == 'VIA':
                lef.vias[name] = parse_lef_via(name, body, path)
            elif keyword == 'MACRO':
                lef.macros[name] = parse_lef_macro(name, body, path)
            found = True
            index = end + 2
        elif keyword in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
            end = index + 1
            while end < len(tokens) and not (tokens[end].upper() == 'END' and end + 1 < len(tokens)
                                              and tokens[end + 1].upper() == keyword):
                end += 1
            index = end + 2
        else:
            while index < len(tokens) and tokens[index] != ';':
                index += 1
            index += 1
    if not found:
        raise CheckError(f'LEF {path}: no LAYER, VIA or MACRO')


def parse_lef_layer(name, body, lef, path):
    layer = {'type': None, 'width': None, 'limit': None, 'table': False}
    for statement in statements(body):
        keyword = statement[0].upper()
        if keyword == 'TYPE':
            layer['type'] = statement[1].upper()
        elif keyword == 'WIDTH' and len(statement) == 2:
            layer['width'] = number(statement[1], f'LEF {path} layer {name} WIDTH')
        elif keyword == 'DCCURRENTDENSITY':
            if len(statement) == 3 and statement[1].upper() == 'AVERAGE':
                layer['limit'] = number(statement[2], f'LEF {path} layer {name} DCCURRENTDENSITY')
            else:
                layer['table'] = True
    if layer['table'] and layer['limit'] is None:
        raise CheckError(f'LEF {path} layer {name}: DCCURRENTDENSITY in table form, which is not read')
    if name not in lef.layers:
        lef.layer_order.append(name)
    lef.layers[name] = layer


def parse_lef_via(name, body, path):
    rects = defaultdict(int)
    layers = []
    rule = None
    rows = columns = 1
    current = None
    for statement in statements(body):
        keyword = statement[0].upper()
        if keyword == 'LAYER':
            current = statement[1]
            if current not in layers:
                layers.append(current)
        elif keyword in ('RECT', 'POLYGON'):
            if current is None:
                raise CheckError(f'LEF {path} via {name}: {keyword} before LAYER')
            rects[current] += 1
        elif keyword == 'VIARULE':
            rule = statement[1]
        elif keyword == 'LAYERS':
            layers = statement[1:4]
        elif keyword == 'ROWCOL':
            rows, columns = int(statement[1]), int(statement[2])
    if len(layers) != 3:
        raise CheckError(f'LEF {path} via {name}: {len(layers)} layers, not 3')
    return {'layers': layers, 'rects': dict(rects), 'rule_cuts': rows * columns if rule else None}


def parse_lef_macro(name, body, path):
    macro = {'class': None, 'size': (0.0, 0.0), 'origin': (0.0, 0.0), 'pins': {}}
    index = 0
    while index < len(body):
        keyword = body[index].upper()
        if keyword == 'PIN':
            pin_name = body[index + 1]
            end = find_end(body, index + 2, pin_name, path)
            macro['pins'][pin_name] = parse_lef_pin(body[index + 2:end], path)
            index = end + 2
            continue
        if keyword == 'OBS':
            while index < len(body) and body[index].upper() != 'END':
                index += 1
            index += 1
            continue
        end = index
        while end < len(body) and body[end] != ';':
            end += 1
        statement = body[index:end]
        if keyword == 'CLASS':
            macro['class'] = ' '.join(statement[1:]).upper()
        elif keyword == 'SIZE' and len(statement) == 4:
            macro['size'] = (number(statement[1], f'LEF {path} {name} SIZE'),
                             number(statement[3], f'LEF {path} {name} SIZE'))
        elif keyword == 'ORIGIN' and len(statement) == 3:
            macro['origin'] = (number(statement[1], f'LEF {path} {name} ORIGIN'),
                               number(statement[2], f'LEF {path} {name} ORIGIN'))
        index = end + 1
    return macro


def parse_lef_pin(body, path):
    pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
    layer = None
    in_port = False
    index = 0
    while index < len(body):
        keyword = body[index].upper()
        if keyword == 'PORT':
            in_port = True
            index += 1
            continue
        if keyword == 'END' and in_port:
            in_port = False
            index += 1
            continue
        end = index
        while end < len(body) and body[end] != ';':
            end += 1
        statement = body[index:end]
        if keyword == 'DIRECTION':
            pin['direction'] = statement[1].upper()
        elif keyword == 'USE':
            pin['use'] = statement[1].upper()
        elif in_port and keyword == 'LAYER':
            layer = statement[1]
        elif in_port and keyword in ('RECT', 'POLYGON') and layer:
            values = [float(value) for value in statement[1:] if re.fullmatch(r'-?[\d.]+(e-?\d+)?', value)]
            if keyword == 'RECT' and 'MASK' in (word.upper() for word in statement):
                values = values[1:]
            xs, ys = values[0::2], values[1::2]
            if xs and ys:
                pin['shapes'].append((layer, min(xs), min(ys), max(xs), max(ys)))
        index = end + 1
    return pin


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    __slots__ = ('kind', 'args', 'attributes', 'children')

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def parse_liberty_text(text, path):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text).replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == '}':
            stack.pop()
            if not stack:
                raise CheckError(f'Liberty {path}: unbalanced braces')
            index += 1
            continue
        if token == ';':
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if following == ':':
            index += 2
            values = []
            while index < count and tokens[index] not in (';', '}'):
                if index + 1 < count and tokens[index + 1] in (':', '(') and values:
                    break
                values.append(tokens[index].strip('"'))
                index += 1
            stack[-1].attributes[token] = ' '.join(values)
        elif following == '(':
            close = index + 2
            while close < count and tokens[close] != ')':
                close += 1
            args = [value.strip('"') for value in tokens[index + 2:close] if value != ',']
            index = close + 1
            if index < count and tokens[index] == '{':
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token + '()', []).append(args)
        else:
            raise CheckError(f'Liberty {path}: unparsed statement at {token!r}')
    libraries = [group for group in root.children if group.kind == 'library']
    if not libraries:
        raise CheckError(f'Liberty {path}: no library group')
    return libraries[0]


CAPACITANCE_UNITS = {'ff': 1e-3, 'pf': 1.0, 'nf': 1e3}


def cell_function_kind(pins):
    inputs = [name for name, pin in pins.items() if pin['direction'] == 'INPUT']
    outputs = [name for name, pin in pins.items() if pin['direction'] == 'OUTPUT']
    if len(outputs) == 1:
        function = (pins[outputs[0]]['function'] or '').replace(' ', '')
        while function.startswith('(') and function.endswith(')'):
            function = function[1:-1]
        if function in ('0', '1'):
            return 'tie'
        if len(inputs) == 1:
            source = inputs[0]
            if function == source or function == f'({source})':
                return 'buffer'
            if function in (f'!{source}', f'!({source})', f"{source}'", f"({source})'"):
                return 'inverter'
    return None


def parse_liberty(path, cells, voltages):
    library = parse_liberty_text(read_text(path, 'Liberty'), path)
    scale = 1.0
    for args in library.get('capacitive_load_unit()', []):
        if len(args) == 2 and args[1].lower() in CAPACITANCE_UNITS:
            scale = float(args[0]) * CAPACITANCE_UNITS[args[1].lower()]
    if library.get('nom_voltage'):
        voltages.append((number(library.get('nom_voltage'), f'Liberty {path} nom_voltage'), path))
    for args in library.get('voltage_map()', []):
        if len(args) == 2 and args[0].upper().startswith('VDD'):
            voltages.append((number(args[1], f'Liberty {path} voltage_map'), path))
    bus_types = {}
    for group in library.children:
        if group.kind == 'type' and group.args:
            low, high = sorted((int(group.get('bit_from', 0)), int(group.get('bit_to', 0))))
            bus_types[group.args[0]] = (low, high)
    found = 0
    for group in library.children:
        if group.kind != 'cell' or not group.args:
            continue
        found += 1
        cells[group.args[0]] = parse_liberty_cell(group, bus_types, scale, path)
    if not found:
        raise CheckError(f'Liberty {path}: no cells')


def pin_capacitance(group, scale):
    values = [float(group.get(name)) * scale for name in ('capacitance', 'rise_capacitance', 'fall_capacitance')
              if group.get(name) not in (None, '')]
    return max(values) if values else None


def liberty_pin(group, scale, inherited=None):
    inherited = inherited or {}
    caps = [value for value in (pin_capacitance(group, scale), inherited.get('capacitance')) if value is not None]
    direction = (group.get('direction') or '').upper() or inherited.get('direction')
    clock = group.get('clock').lower() == 'true' if group.get('clock') else inherited.get('clock', False)
    return {'direction': direction, 'capacitance': max(caps) if caps else None, 'clock': clock,
            'function': group.get('function') or inherited.get('function')}


def bit_names(name, bus_range):
    match = re.fullmatch(r'(.+)\[(\d+):(\d+)\]', name)
    if match:
        low, high = sorted((int(match.group(2)), int(match.group(3))))
        return [f'{match.group(1)}[{bit}]' for bit in range(low, high + 1)]
    if bus_range and '[' not in name:
        return [f'{name}[{bit}]' for bit in range(bus_range[0], bus_range[1] + 1)]
    return [name]


def parse_liberty_cell(group, bus_types, scale, path):
    pins = {}
    async_pins = set()
    sequential = False
    for child in group.children:
        if child.kind == 'pin':
            for name in child.args:
                for bit in bit_names(name, None):
                    pins[bit] = liberty_pin(child, scale)
        elif child.kind in ('bus', 'bundle'):
            bus_range = bus_types.get(child.get('bus_type'))
            bus_pin = liberty_pin(child, scale)
            for name in child.args:
                for bit in bit_names(name, bus_range):
                    pins[bit] = bus_pin
            # a bit takes the largest capacitance of the bus, its range and its own pin group
            for member in child.children:
                if member.kind == 'pin':
                    for name in member.args:
                        for bit in bit_names(name, None):
                            pins[bit] = liberty_pin(member, scale, pins.get(bit, bus_pin))
        elif child.kind in ('ff', 'latch', 'ff_bank', 'latch_bank'):
            sequential = True
            for attribute in ('clear', 'preset'):
                if child.get(attribute):
                    async_pins.update(re.findall(r'[A-Za-z_]\w*', child.get(attribute)))
    async_pins &= set(pins)
    clock_gate = bool(group.get('clock_gating_integrated_cell'))
    return {'pins': pins, 'async': async_pins, 'sequential': sequential, 'clock_gate': clock_gate,
            'kind': cell_function_kind(pins), 'path': path}


# spef

def parse_spef(path):
    text = read_text(path, 'SPEF')
    unit = re.search(r'^\*C_UNIT\s+(\S+)\s+(\S+)', text, re.M)
    if not unit or unit.group(2).lower() not in CAPACITANCE_UNITS:
        raise CheckError(f'SPEF {path}: no *C_UNIT')
    scale = number(unit.group(1), f'SPEF {path} *C_UNIT') * CAPACITANCE_UNITS[unit.group(2).lower()]
    names = {}
    start = text.find('*NAME_MAP')
    if start >= 0:
        end = re.compile(r'^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)\b', re.M).search(text, start)
        for line in text[start + len('*NAME_MAP'):end.start() if end else len(text)].splitlines():
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].startswith('*'):
                raise CheckError(f'SPEF {path}: unparsed *NAME_MAP line: {line.strip()[:80]}')
            names[words[0]] = words[1]
    totals = {}
    for match in re.finditer(r'^\*D_NET\b(.*)$', text, re.M):
        words = match.group(1).split()
        try:
            total = float(words[1]) * scale if len(words) == 2 else None
        except ValueError:
            total = None
        if total is None:
            line = text.count('\n', 0, match.start()) + 1
            raise CheckError(f'SPEF {path} line {line}: unparsed *D_NET header: {match.group(0)[:80]}')
        totals[unescape(names.get(words[0], words[0]))] = total
    if not totals:
        raise CheckError(f'SPEF {path}: no *D_NET')
    return totals, scale


# activity

ACTIVITY_LINE = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')


def tcl_unescape(text):
    return re.sub(r'\\(.)', r'\1', text)


def parse_activity(path):
    rates = {}
    depth = 0
    for number_, line in enumerate(read_text(path, 'activity').splitlines(), 1):
        stripped = line.strip()
        if depth == 0:
            if not stripped or stripped.startswith('#'):
                continue
            if stripped.startswith('set "::so::activity('):
                match = ACTIVITY_LINE.match(stripped)
                try:
                    rate, _ = float(match.group(2)), float(match.group(3))
                except (AttributeError, ValueError):
                    rate = -1.0
                if rate < 0:
                    raise CheckError(f'activity {path} line {number_}: unparsed line: {stripped[:100]}')
                rates[tcl_unescape(match.group(1))] = rate
                continue
            # the file ends with the Tcl loop that applies the values, which is skipped whole
            if stripped.split()[0] not in ('foreach', 'if', 'proc', 'namespace'):
                raise CheckError(f'activity {path} line {number_}: unparsed line: {stripped[:100]}')
        depth += len(re.findall(r'(?<!\\)\{', stripped)) - len(re.findall(r'(?<!\\)\}', stripped))
        if depth < 0:
            raise CheckError(f'activity {path} line {number_}: unbalanced braces')
    if not rates:
        raise CheckError(f'activity {path}: no activity lines')
    return rates


# sdc

def parse_sdc_loads(path):
    loads = {}
    every_output = None
    for line in read_text(path, 'SDC').splitlines():
        stripped = line.split('#', 1)[0].strip()
        if not stripped.startswith('set_load'):
            continue
        words = stripped.split(None, 1)[1] if len(stripped.split(None, 1)) > 1 else ''
        if '-wire_load' in words:
            continue
        match = re.fullmatch(r'(?:-pin_load\s+)?([-+\d.eE]+)\s+\[\s*(all_outputs|get_ports\s+(.+?))\s*\]', words)
        if not match:
            raise CheckError(f'SDC {path}: unparsed set_load: {stripped[:100]}')
        value = float(match.group(1))
        if match.group(2) == 'all_outputs':
            every_output = value
        else:
            for port in match.group(3).strip('{}').split():
                loads[unescape(port)] = value
    return loads, every_output


# def

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.vias = {}
        self.rules = {}
        self.nets = []
        self.supply_nets = []
        self.pin_net = {}
        self.sections = set()


def def_statements(lines, first):
    """yields (first line number, tokens) of each '- ... ;' statement until END"""
    buffer = []
    start = first
    for number_, line in lines:
        stripped = line.strip()
        if not buffer and stripped.startswith('END '):
            return
        if not stripped:
            continue
        if not buffer:
            start = number_
        buffer.append(stripped)
        if stripped.endswith(';'):
            yield start, ' '.join(buffer).split()
            buffer = []
    raise CheckError('DEF: section not closed by END')


def point_xy(tokens, index, previous, where):
    if tokens[index] != '(':
        raise CheckError(f'{where}: expected ( at {" ".join(tokens[index:index + 4])}')
    close = tokens.index(')', index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise CheckError(f'{where}: bad point {" ".join(tokens[index:close + 1])}')
    try:
        x = previous[0] if values[0] == '*' else int(values[0])
        y = previous[1] if values[1] == '*' else int(values[1])
    except (TypeError, ValueError):
        raise CheckError(f'{where}: bad point {" ".join(tokens[index:close + 1])}') from None
    return (x, y), close + 1


def parse_def(path, lef):
    design = Design()
    if not Path(path).is_file():
        raise CheckError(f'DEF {path}: missing')
    with open(path, errors='replace') as handle:
        lines = enumerate(handle, 1)
        for number_, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == 'DESIGN' and len(words) >= 2:
                design.name = words[1]
            elif keyword == 'UNITS' and len(words) >= 4:
                design.units = int(words[3])
            elif keyword in ('COMPONENTS', 'PINS', 'VIAS', 'NONDEFAULTRULES', 'NETS', 'SPECIALNETS'):
                design.sections.add(keyword)
                statements_ = def_statements(lines, number_)
                if keyword == 'COMPONENTS':
                    for start, tokens in statements_:
                        parse_component(tokens, design, f'DEF {path} line {start}')
                elif keyword == 'PINS':
                    for start, tokens in statements_:
                        parse_port(tokens, design, f'DEF {path} line {start}')
                elif keyword == 'VIAS':
                    for start, tokens in statements_:
                        parse_def_via(tokens, design, lef, f'DEF {path} line {start}')
                elif keyword == 'NONDEFAULTRULES':
                    for start, tokens in statements_:
                        parse_rule(tokens, design)
                elif keyword == 'NETS':
                    for start, tokens in statements_:
                        net = parse_net(tokens, design, lef, f'DEF {path} line {start}')
                        # supply connections written among the regular nets belong to the grid check
                        if net['use'] in ('POWER', 'GROUND'):
                            design.supply_nets.append(net['name'])
                        else:
                            design.nets.append(net)
                else:
                    for _ in statements_:
                        pass
    if design.units is None:
        raise CheckError(f'DEF {path}: no UNITS DISTANCE MICRONS')
    for section in ('COMPONENTS', 'NETS'):
        if section not in design.sections:
            raise CheckError(f'DEF {path}: no {section} section')
    if not design.nets:
        raise CheckError(f'DEF {path}: NETS section is empty')
    return design


def parse_component(tokens, design, where):
    if len(tokens) < 3 or tokens[0] != '-':
        raise CheckError(f'{where}: unparsed component')
    location = None
    for index, token in enumerate(tokens):
        if token in ('PLACED', 'FIXED', 'COVER') and tokens[index + 1] == '(':
            location = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    design.components[tokens[1]] = (tokens[2], location)


def parse_port(tokens, design, where):
    name = tokens[1]
    port = {'net': name, 'direction': 'INPUT', 'shapes': [], 'placed': []}
    index = 2
    shapes = []
    while index < len(tokens):
        token = tokens[index]
        if token == 'NET':
            port['net'] = tokens[index + 1]
        elif token == 'DIRECTION':
            port['direction'] = tokens[index + 1]
        elif token == 'PORT':
            shapes = []
        elif token == 'LAYER':
            layer = tokens[index + 1]
            first = tokens.index('(', index)
            (x1, y1), after = point_xy(tokens, first, None, where)
            (x2, y2), after = point_xy(tokens, after, None, where)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index = after
            continue
        elif token in ('PLACED', 'FIXED', 'COVER'):
            (x, y), after = point_xy(tokens, index + 1, None, where)
            orient = tokens[after]
            for layer, x1, y1, x2, y2 in shapes:
                corners = [transform_relative(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                port['shapes'].append((layer, min(xs), min(ys), max(xs), max(ys)))
            port['placed'].append((x, y))
            index = after + 1
            continue
        index += 1
    design.ports[name] = port


def transform_relative(x, y, orient):
    return {'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
            'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x)}[orient]


def parse_def_via(tokens, design, lef, where):
    name = tokens[1]
    rows = columns = 1
    layers = None
    rects = defaultdict(int)
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == 'LAYERS':
            layers = tokens[index + 1:index + 4]
        elif token == 'ROWCOL':
            rows, columns = int(tokens[index + 1]), int(tokens[index + 2])
        elif token in ('RECT', 'POLYGON'):
            rects[tokens[index + 1]] += 1
        elif token == 'PATTERN':
            raise CheckError(f'{where}: via {name} with PATTERN, which is not read')
        index += 1
    if layers:
        design.vias[name] = {'layers': layers, 'cuts': rows * columns}
        return
    ordered = [layer for layer in lef.layer_order if layer in rects]
    cut = [layer for layer in ordered if lef.layers[layer]['type'] == 'CUT']
    if len(ordered) != 3 or len(cut) != 1:
        raise CheckError(f'{where}: via {name}: cannot find its cut and metal layers')
    design.vias[name] = {'layers': ordered, 'cuts': rects[cut[0]]}


def parse_rule(tokens, design):
    widths = {}
    for index, token in enumerate(tokens):
        if token == 'LAYER' and index + 3 < len(tokens) and tokens[index + 2] == 'WIDTH':
            widths[tokens[index + 1]] = int(tokens[index + 3])
    design.rules[tokens[1]] = widths


def parse_net(tokens, design, lef, where):
    if len(tokens) < 2 or tokens[0] != '-':
        raise CheckError(f'{where}: unparsed net statement')
    net = {'name': tokens[1], 'pins': [], 'use': 'SIGNAL', 'rule': None, 'wires': []}
    index = 2
    count = len(tokens)
    while index < count and tokens[index] == '(':
        close = tokens.index(')', index)
        words = tokens[index + 1:close]
        if len(words) < 2 or words[0] == '*':
            raise CheckError(f'{where}: net {net["name"]}: unparsed connection {" ".join(words)}')
        net['pins'].append((words[0], words[1]))
        index = close + 1
    while index < count:
        token = tokens[index]
        if token == ';':
            break
        if token != '+':
            raise CheckError(f'{where}: net {net["name"]}: unparsed at {" ".join(tokens[index:index + 6])}')
        keyword = tokens[index + 1]
        if keyword in WIRE_KEYWORDS:
            index = parse_wiring(tokens, index + 2, net, where)
        elif keyword in NET_OPTIONS_WITH_VALUE:
            if keyword == 'USE':
                net['use'] = tokens[index + 2]
            elif keyword == 'NONDEFAULTRULE':
                net['rule'] = tokens[index + 2]
            index += 3
        elif keyword == 'PROPERTY':
            index += 4
        elif keyword == 'FIXEDBUMP':
            index += 2
        else:
            raise CheckError(f'{where}: net {net["name"]}: {keyword} is not read')
    if net['rule'] and net['rule'] not in design.rules:
        raise CheckError(f'{where}: net {net["name"]}: nondefault rule {net["rule"]} not in NONDEFAULTRULES')
    return net


def parse_wiring(tokens, index, net, where):
    """appends (layer, taper, items) per path; items are ('p', x, y), ('v', name), ('r', rect), ('virtual', x, y)"""
    count = len(tokens)
    while True:
        if index >= count:
            raise CheckError(f'{where}: net {net["name"]}: routing not closed')
        layer = tokens[index]
        index += 1
        taper = False
        items = []
        previous = None
        while index < count:
            token = tokens[index]
            if token == '(':
                previous, index = point_xy(tokens, index, previous, f'{where}: net {net["name"]}')
                items.append(('p', previous[0], previous[1]))
            elif token == 'TAPER':
                taper = True
                index += 1
            elif token in ('TAPERRULE', 'STYLE', 'MASK'):
                if token == 'TAPERRULE':
                    taper = True
                index += 2
            elif token == 'RECT':
                if previous is None or tokens[index + 1] != '(':
                    raise CheckError(f'{where}: net {net["name"]}: unparsed RECT')
                close = tokens.index(')', index)
                try:
                    values = [int(value) for value in tokens[index + 2:close]]
                except ValueError:
                    values = []
                if len(values) != 4:
                    raise CheckError(f'{where}: net {net["name"]}: unparsed RECT')
                items.append(('r', values))
                index = close + 1
            elif token == 'VIRTUAL':
                point, index = point_xy(tokens, index + 1, previous, f'{where}: net {net["name"]}')
                items.append(('virtual', point[0], point[1]))
                previous = point
            elif token in ('NEW', '+', ';'):
                break
            elif re.fullmatch(r'[A-Za-z_][\w.$\[\]-]*', token) and previous is not None:
                items.append(('v', token))
                index += 1
                if index < count and tokens[index] in ORIENTS:
                    index += 1
            else:
                raise CheckError(f'{where}: net {net["name"]}: unparsed routing at '
                                 f'{layer} {" ".join(tokens[index:index + 6])}')
        if not items:
            raise CheckError(f'{where}: net {net["name"]}: routing statement with no point on {layer}')
        net['wires'].append((layer, taper, items))
        if index >= count or tokens[index] != 'NEW':
            return index
        index += 1


# geometry

class Limits:
    def __init__(self, lef, design):
        self.lef = lef
        self.design = design
        self.units = design.units
        self.missing = defaultdict(list)

    def limit(self, layer, net_name):
        entry = self.lef.layers.get(layer)
        if entry is None:
            raise CheckError(f'net {net_name}: layer {layer} is not in the LEF')
        if entry['limit'] is None:
            self.missing[layer].append(net_name)
            return None
        return entry['limit']

    def via(self, name, net_name):
        if name in self.design.vias:
            via = self.design.vias[name]
            layers, cuts = via['layers'], via['cuts']
        elif name in self.lef.vias:
            via = self.lef.vias[name]
            layers = via['layers']
            cut_layers = [layer for layer in layers if self.lef.layers.get(layer, {}).get('type') == 'CUT']
            if len(cut_layers) != 1:
                raise CheckError(f'net {net_name}: via {name} has no single cut layer')
            cuts = via['rule_cuts'] or via['rects'].get(cut_layers[0], 0)
            layers = [layer for layer in layers if layer != cut_layers[0]]
            layers = [layers[0], cut_layers[0], layers[1]]
        else:
            raise CheckError(f'net {net_name}: via {name} is in neither the DEF VIAS nor the LEF')
        if cuts < 1:
            raise CheckError(f'net {net_name}: via {name} has no cut')
        order = self.lef.layer_order
        bottom, cut, top = layers
        if bottom in order and top in order and order.index(bottom) > order.index(top):
            bottom, top = top, bottom
        return bottom, cut, top, cuts

    def width(self, layer, rule, taper, net_name):
        if rule and not taper:
            width = self.design.rules[rule].get(layer)
            if width:
                return width
        default = self.lef.layers[layer]['width']
        if default is None:
            raise CheckError(f'net {net_name}: layer {layer} has no WIDTH in the LEF')
        return round(default * self.units)


def net_elements(net, limits):
    """wire, via and patch elements: (kind, layer, capacity mA, x1, y1, x2, y2, size)"""
    elements = []
    name = net['name']
    units = limits.units
    for layer, taper, items in net['wires']:
        current = layer
        previous = None
        for item in items:
            kind = item[0]
            if kind == 'p':
                point = (item[1], item[2])
                if previous is not None:
                    width = limits.width(current, net['rule'], taper, name)
                    limit = limits.limit(current, name)
                    capacity = limit * width / units if limit is not None else None
                    elements.append(('wire', current, capacity, previous[0], previous[1], point[0], point[1], width))
                previous = point
            elif kind == 'v':
                bottom, cut, top, cuts = limits.via(item[1], name)
                limit = limits.limit(cut, name)
                capacity = limit * cuts if limit is not None else None
                elements.append(('via', cut, capacity, previous[0], previous[1], bottom, top, cuts))
                if current == bottom:
                    current = top
                elif current == top:
                    current = bottom
                else:
                    raise CheckError(f'net {name}: via {item[1]} does not touch {current}')
            elif kind == 'r':
                dx1, dy1, dx2, dy2 = item[1]
                width = min(abs(dx2 - dx1), abs(dy2 - dy1))
                limit = limits.limit(current, name)
                capacity = limit * width / units if limit is not None else None
                elements.append(('patch', current, capacity, previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2),
                                 previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2), width))
            elif kind == 'virtual':
                elements.append(('virtual', current, None, previous[0], previous[1], item[1], item[2], 0))
                previous = (item[1], item[2])
    return elements


def element_place(element, units):
    kind, _, _, x1, y1, x2, y2, _ = element
    if kind == 'via':
        x, y = x1, y1
    else:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
    return f'({x / units:.2f}, {y / units:.2f})'


def element_text(element, units):
    kind, _, _, _, _, _, _, size = element
    if kind == 'via':
        return f'via {size} cut' + ('s' if size != 1 else '')
    return f'{kind} {size / units:.3f} um'


def transform_cell(px, py, width, height, orient):
    return {'N': (px, py), 'S': (width - px, height - py), 'FN': (width - px, py), 'FS': (px, height - py),
            'W': (height - py, px), 'E': (py, width - px), 'FW': (py, px), 'FE': (height - py, width - px)}[orient]


def pin_shapes(component, pin, design, lef):
    """placed pin shapes in DEF units; None when the master or its pin has no LEF shape"""
    if component == 'PIN':
        port = design.ports.get(pin)
        return port['shapes'] if port and port['shapes'] else None
    master, location = design.components.get(component, (None, None))
    macro = lef.macros.get(master)
    if macro is None or location is None or pin not in macro['pins'] or not macro['pins'][pin]['shapes']:
        return None
    units = design.units
    x, y, orient = location
    width, height = macro['size']
    ox, oy = macro['origin']
    shapes = []
    for layer, x1, y1, x2, y2 in macro['pins'][pin]['shapes']:
        corners = [transform_cell(px + ox, py + oy, width, height, orient) for px, py in ((x1, y1), (x2, y2))]
        xs = [x + round(cx * units) for cx, _ in corners]
        ys = [y + round(cy * units) for _, cy in corners]
        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def pin_origin(component, pin, design):
    if component == 'PIN':
        port = design.ports.get(pin)
        return port['placed'][0] if port and port['placed'] else None
    location = design.components.get(component, (None, None))[1]
    return location[:2] if location else None


def judge_segments(net, elements, pins, driver, sink_caps, wire_cap, volts, rate, design, lef, stats):
    """(ratio, element, current) of the worst segment, and (ratio, element) of the worst by layer"""
    units = design.units
    node_ids = {}

    def node(key):
        if key not in node_ids:
            node_ids[key] = len(node_ids)
        return node_ids[key]

    # patches are left out: they are min-area or notch fill at a routing point, beside the wire or via
    # landing there, and carry no current along their length
    wires = [element for element in elements if element[0] == 'wire']
    vias = [element for element in elements if element[0] == 'via']
    rows = defaultdict(set)
    columns = defaultdict(set)
    for _, layer, _, x1, y1, x2, y2, _ in wires:
        for x, y in ((x1, y1), (x2, y2)):
            rows[(layer, y)].add(x)
            columns[(layer, x)].add(y)
    for _, _, _, x, y, bottom, top, _ in vias:
        for layer in (bottom, top):
            rows[(layer, y)].add(x)
            columns[(layer, x)].add(y)
    rows = {key: sorted(values) for key, values in rows.items()}
    columns = {key: sorted(values) for key, values in columns.items()}

    edges = {}

    def add_edge(u, v, element, length):
        if u == v:
            return
        key = (min(u, v), max(u, v))
        old = edges.get(key)
        if old is None or (element[2] or 0) > (old[0][2] or 0):
            edges[key] = (element, length)

    for element in wires:
        _, layer, _, x1, y1, x2, y2, _ = element
        if y1 == y2:
            xs = rows[(layer, y1)]
            low, high = sorted((x1, x2))
            stops = xs[bisect.bisect_left(xs, low):bisect.bisect_right(xs, high)]
            points = [(x, y1) for x in stops]
        elif x1 == x2:
            ys = columns[(layer, x1)]
            low, high = sorted((y1, y2))
            stops = ys[bisect.bisect_left(ys, low):bisect.bisect_right(ys, high)]
            points = [(x1, y) for y in stops]
        else:
            points = [(x1, y1), (x2, y2)]
        for first, second in zip(points, points[1:]):
            length = abs(second[0] - first[0]) + abs(second[1] - first[1])
            add_edge(node((layer, *first)), node((layer, *second)), element, length)
    for element in vias:
        _, _, _, x, y, bottom, top, _ = element
        add_edge(node((bottom, x, y)), node((top, x, y)), element, 0)
    for element in elements:
        if element[0] == 'virtual':
            add_edge(node((element[1], element[3], element[4])), node((element[1], element[5], element[6])),
                     element, 0)

    buckets = defaultdict(list)
    step = 2000
    for key, identity in node_ids.items():
        layer, x, y = key
        buckets[(layer, x // step, y // step)].append((x, y, identity))
    connectors = []
    pin_nodes = []
    for index, (component, pin) in enumerate(pins):
        pin_node = node(('pin', index))
        pin_nodes.append(pin_node)
        shapes = pin_shapes(component, pin, design, lef)
        touched = set()
        for layer, x1, y1, x2, y2 in shapes or []:
            tolerance = round((lef.layers.get(layer, {}).get('width') or 0) * units / 2)
            for bx in range((x1 - tolerance) // step, (x2 + tolerance) // step + 1):
                for by in range((y1 - tolerance) // step, (y2 + tolerance) // step + 1):
                    for x, y, identity in buckets.get((layer, bx, by), ()):
                        if x1 - tolerance <= x <= x2 + tolerance and y1 - tolerance <= y <= y2 + tolerance:
                            touched.add(identity)
        if not touched:
            if shapes:
                target = ((shapes[0][1] + shapes[0][3]) // 2, (shapes[0][2] + shapes[0][4]) // 2)
                stats['pins_nearest_shape'] += 1
            else:
                target = pin_origin(component, pin, design)
                stats['pins_at_origin'] += 1
            if target is None or not node_ids:
                raise CheckError(f'net {net["name"]}: no place for pin {component} {pin}')
            nearest = min(((abs(key[1] - target[0]) + abs(key[2] - target[1]), identity)
                           for key, identity in node_ids.items() if key[0] != 'pin'), default=None)
            if nearest is None:
                raise CheckError(f'net {net["name"]}: no routing point for pin {component} {pin}')
            touched.add(nearest[1])
        for identity in touched:
            connectors.append((pin_node, identity))

    adjacency = defaultdict(list)
    for (u, v), (element, length) in edges.items():
        adjacency[u].append((v, (u, v)))
        adjacency[v].append((u, (u, v)))
    for u, v in connectors:
        adjacency[u].append((v, None))
        adjacency[v].append((u, None))

    root = pin_nodes[driver]
    parent = {root: (None, None)}
    order = [root]
    queue = deque([root])
    while queue:
        u = queue.popleft()
        for v, key in adjacency[u]:
            if v not in parent:
                parent[v] = (u, key)
                order.append(v)
                queue.append(v)

    bridges = find_bridges(root, adjacency)

    own_cap = defaultdict(float)
    for index, cap in sink_caps.items():
        own_cap[pin_nodes[index]] += cap
    total_length = sum(length for element, length in edges.values())
    sub_cap = defaultdict(float)
    sub_length = defaultdict(float)
    down = {}
    for u in reversed(order):
        sub_cap[u] += own_cap[u]
        up, key = parent[u]
        if up is None:
            continue
        if key is not None:
            sub_length[u] += edges[key][1]
            down[key] = (sub_cap[u], sub_length[u])
        sub_cap[up] += sub_cap[u]
        sub_length[up] += sub_length[u]

    full_charge = sum(sink_caps.values()) + wire_cap
    scale = volts * rate * 1e-9
    worst = (0.0, None, 0.0)
    by_layer = {}
    on_loops = 0
    unreached = 0
    for key, (element, length) in edges.items():
        if element[2] is None or element[0] == 'virtual':
            continue
        # a bridge carries exactly the charge beyond it; an edge on a loop, or one the driver does not
        # reach, is given the whole net current to stay on the safe side
        if key in down and key in bridges:
            pin_cap, wire_length = down[key]
            share = wire_length / total_length if total_length else 1.0
            current = (pin_cap + wire_cap * share) * scale
        else:
            current = full_charge * scale
            if key in down or key[0] in parent:
                on_loops += 1
            else:
                unreached += 1
        ratio = current / element[2]
        if ratio > worst[0] or worst[1] is None:
            worst = (ratio, element, current)
        if ratio > by_layer.get(element[1], (-1.0,))[0]:
            by_layer[element[1]] = (ratio, element)
    if on_loops:
        stats['nets_with_loops'] += 1
    if unreached or any(pin_node not in parent for pin_node in pin_nodes):
        stats['nets_not_connected'] += 1
    return worst, by_layer


def find_bridges(root, adjacency):
    """edge keys whose removal splits the routing, found by an iterative depth-first search"""
    index = {}
    low = {}
    bridges = set()
    counter = 0
    for start in [root] + list(adjacency):
        if start in index:
            continue
        index[start] = low[start] = counter
        counter += 1
        stack = [(start, None, iter(adjacency[start]))]
        while stack:
            u, via_edge, neighbours = stack[-1]
            advanced = False
            for v, key in neighbours:
                edge_id = key if key is not None else ('pin', min(u, v), max(u, v))
                if edge_id == via_edge:
                    continue
                if v not in index:
                    index[v] = low[v] = counter
                    counter += 1
                    stack.append((v, edge_id, iter(adjacency[v])))
                    advanced = True
                    break
                low[u] = min(low[u], index[v])
            if advanced:
                continue
            stack.pop()
            if stack:
                parent_node = stack[-1][0]
                low[parent_node] = min(low[parent_node], low[u])
                if low[u] > index[parent_node] and via_edge is not None and not isinstance(via_edge[0], str):
                    bridges.add(via_edge)
    return bridges


def narrowest_by_layer(elements, current):
    narrowest = {}
    for element in elements:
        if element[2] < narrowest.get(element[1], (None, float('inf')))[1]:
            narrowest[element[1]] = (element, element[2])
    return {layer: (current / capacity, element) for layer, (element, capacity) in narrowest.items()}


# netlist view

def pin_direction(component, pin, design, lef, cells):
    if component == 'PIN':
        port = design.ports.get(pin)
        if port is None:
            raise CheckError(f'port {pin} is in NETS but not in PINS')
        return 'OUTPUT' if port['direction'] == 'INPUT' else 'INPUT'
    master = design.components.get(component, (None,))[0]
    if master is None:
        raise CheckError(f'component {component} is in NETS but not in COMPONENTS')
    macro = lef.macros.get(master)
    if macro and pin in macro['pins'] and macro['pins'][pin]['direction']:
        return macro['pins'][pin]['direction']
    cell = cells.get(master)
    if cell and pin in cell['pins'] and cell['pins'][pin]['direction']:
        return cell['pins'][pin]['direction']
    raise CheckError(f'no direction for pin {pin} of {master} ({component})')


def build_netlist(design, lef, cells):
    drivers = {}
    problems = []
    for position, net in enumerate(design.nets):
        outputs = []
        for index, (component, pin) in enumerate(net['pins']):
            direction = pin_direction(component, pin, design, lef, cells)
            if direction in ('OUTPUT', 'INOUT', 'OUTPUT TRISTATE'):
                outputs.append(index)
        if len(net['pins']) >= 2:
            if not outputs:
                problems.append(f'net {net["name"]} has no driver')
            elif len(outputs) > 1:
                problems.append(f'net {net["name"]} has {len(outputs)} drivers')
        drivers[position] = outputs[0] if len(outputs) == 1 else None
    return drivers, problems


def master_of(component, design):
    return design.components[component][0] if component != 'PIN' else None


def trace_clocks(design, cells, clocks, frequency, by_net_name):
    clock_of = {}
    for clock in clocks:
        start = by_net_name.get(design.ports[clock]['net']) if clock in design.ports else None
        if start is None:
            raise CheckError(f'clock port {clock} is not on a net of the DEF')
        queue = deque([start])
        seen = {start}
        while queue:
            position = queue.popleft()
            if frequency[clock] > clock_of.get(position, (0.0, None))[0]:
                clock_of[position] = (frequency[clock], clock)
            for component, pin in design.nets[position]['pins']:
                cell = cells.get(master_of(component, design))
                if cell is None:
                    continue
                if cell['kind'] in ('buffer', 'inverter'):
                    walk = cell['pins'].get(pin, {}).get('direction') == 'INPUT'
                elif cell['clock_gate']:
                    walk = cell['pins'].get(pin, {}).get('clock', False)
                else:
                    walk = False
                if not walk:
                    continue
                for out, entry in cell['pins'].items():
                    if entry['direction'] != 'OUTPUT':
                        continue
                    following = design.pin_net.get((component, out))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
    return clock_of


def forward_through_buffers(design, cells, start):
    found = {start}
    queue = deque([start])
    while queue:
        position = queue.popleft()
        for component, pin in design.nets[position]['pins']:
            cell = cells.get(master_of(component, design))
            if not cell or cell['kind'] not in ('buffer', 'inverter') or \
                    cell['pins'].get(pin, {}).get('direction') != 'INPUT':
                continue
            for out, entry in cell['pins'].items():
                following = design.pin_net.get((component, out)) if entry['direction'] == 'OUTPUT' else None
                if following is not None and following not in found:
                    found.add(following)
                    queue.append(following)
    return found


def driver_kind(position, design, cells, drivers):
    driver = drivers.get(position)
    if driver is None:
        return None
    component, _ = design.nets[position]['pins'][driver]
    return cells.get(master_of(component, design), {}).get('kind')


def reset_tree(design, cells, drivers):
    found = set()
    tied = 0
    queue = deque()
    for position, net in enumerate(design.nets):
        resets = 0
        for component, pin in net['pins']:
            cell = cells.get(master_of(component, design))
            if cell and cell['sequential'] and pin in cell['async']:
                resets += 1
        if not resets:
            continue
        if driver_kind(position, design, cells, drivers) == 'tie':
            tied += resets
            continue
        found.add(position)
        queue.append(position)
    while queue:
        position = queue.popleft()
        if driver_kind(position, design, cells, drivers) not in ('buffer', 'inverter'):
            continue
        component, _ = design.nets[position]['pins'][drivers[position]]
        cell = cells[master_of(component, design)]
        for name, entry in cell['pins'].items():
            previous = design.pin_net.get((component, name)) if entry['direction'] == 'INPUT' else None
            if previous is not None and previous not in found:
                found.add(previous)
                queue.append(previous)
    return found, tied


# check

def run(arguments):
    started = time.time()
    lef = Lef()
    for path in arguments.lef:
        parse_lef(path, lef)
    if not any(layer['type'] == 'ROUTING' for layer in lef.layers.values()):
        raise CheckError('LEF: no routing layer in the LEF files given')

    cells = {}
    voltages = []
    for path in arguments.liberty:
        parse_liberty(path, cells, voltages)
    if not voltages:
        raise CheckError('Liberty: no nom_voltage or VDD voltage_map in the files given')
    volts = max(voltages)[0]

    wire_caps = {}
    spef_units = []
    for path in arguments.spef:
        totals, scale = parse_spef(path)
        spef_units.append((Path(path).name, scale))
        for name, total in totals.items():
            if total > wire_caps.get(name, -1.0):
                wire_caps[name] = total

    rates = parse_activity(arguments.activity)
    port_loads, every_output = parse_sdc_loads(arguments.sdc) if arguments.sdc else ({}, None)

    design = parse_def(arguments.def_file, lef)
    units = design.units
    limits = Limits(lef, design)
    by_net_name = {}
    for position, net in enumerate(design.nets):
        by_net_name[net['name']] = position
        for component, pin in net['pins']:
            design.pin_net[(component, pin)] = position
    drivers, problems = build_netlist(design, lef, cells)

    frequency = {}
    for clock in arguments.clock:
        if clock not in rates:
            raise CheckError(f'clock port {clock} has no rate in the activity file')
        frequency[clock] = rates[clock] / 2
        if frequency[clock] <= 0:
            raise CheckError(f'clock port {clock} does not toggle in the activity file')
    fastest = max(frequency.values())
    clock_of = trace_clocks(design, cells, arguments.clock, frequency, by_net_name)

    # clock pins off the traced trees
    tied = 0
    for position, net in enumerate(design.nets):
        if position in clock_of:
            continue
        for component, pin in net['pins']:
            cell = cells.get(master_of(component, design))
            if not cell or not cell['pins'].get(pin, {}).get('clock'):
                continue
            # a tied-off clock pin (the SRAMs' BIST clocks) never toggles, so it is counted, not failed
            if driver_kind(position, design, cells, drivers) == 'tie':
                tied += 1
                continue
            problems.append(f'clock pin {unescape(component)} {pin} is on net {unescape(net["name"])}, '
                            f'which is not traced from a clock port')

    reset_nets, resets_tied = reset_tree(design, cells, drivers)
    scan_nets = set()
    if arguments.scan_enable:
        if arguments.scan_enable not in design.ports:
            raise CheckError(f'scan enable port {arguments.scan_enable} is not in the DEF')
        start = by_net_name.get(design.ports[arguments.scan_enable]['net'])
        if start is None:
            raise CheckError(f'scan enable port {arguments.scan_enable} is on no net')
        scan_nets = forward_through_buffers(design, cells, start)
    sram_nets = set()
    for position, net in enumerate(design.nets):
        for component, pin in net['pins']:
            macro = lef.macros.get(master_of(component, design)) if component != 'PIN' else None
            if macro and (macro['class'] or '').startswith('BLOCK') and \
                    macro['pins'].get(pin, {}).get('direction') == 'INPUT':
                sram_nets.add(position)
                break

    stats = defaultdict(int)
    results = []
    single = 0
    no_rate = 0
    unrouted = []
    no_extraction = []
    load_missing = []
    layer_worst = {}
    metal_worst = {}
    for position, net in enumerate(design.nets):
        if len(net['pins']) < 2:
            single += 1
            continue
        driver = drivers.get(position)
        if driver is None:
            continue
        if not net['wires']:
            unrouted.append(unescape(net['name']))
            continue
        key = unescape(net['name'])
        if key not in wire_caps:
            no_extraction.append(key)
            continue
        sink_caps = {}
        for index, (component, pin) in enumerate(net['pins']):
            if index == driver:
                continue
            if component == 'PIN':
                load = port_loads.get(unescape(pin), every_output)
                if load is None:
                    load_missing.append(f'output port {pin} (no set_load)')
                    continue
                sink_caps[index] = load
                continue
            master = master_of(component, design)
            entry = cells.get(master, {}).get('pins', {}).get(pin)
            if entry is None or entry['capacitance'] is None:
                load_missing.append(f'{unescape(component)} {pin} ({master})')
                continue
            sink_caps[index] = entry['capacitance']
        wire_cap = wire_caps[key]
        if position in clock_of:
            rate, rate_source = clock_of[position]
        else:
            component, pin = net['pins'][driver]
            name = unescape(pin) if component == 'PIN' else f'{unescape(component)}.{pin}'
            if name in rates:
                rate, rate_source = rates[name] / 2, 'activity'
            else:
                rate, rate_source = fastest, 'fastest clock'
                no_rate += 1
        # pF x V x 1/s gives pA, so 1e-9 gives mA
        current = (wire_cap + sum(sink_caps.values())) * volts * rate * 1e-9
        elements = net_elements(net, limits)
        judged = [element for element in elements if element[2] is not None]
        if not judged:
            continue
        narrowest = min(judged, key=lambda element: element[2])
        ratio = current / narrowest[2]
        metal = [element for element in judged if element[0] != 'patch'] or judged
        narrowest_metal = min(metal, key=lambda element: element[2])
        by_layer = narrowest_by_layer(judged, current)
        metal_by_layer = narrowest_by_layer(metal, current)
        result = {'net': key, 'position': position, 'current': current, 'rate': rate, 'rate_source': rate_source,
                  'bound_ratio': ratio, 'ratio': ratio, 'element': narrowest,
                  'metal_ratio': current / narrowest_metal[2], 'metal_element': narrowest_metal, 'by_segment': False}
        # a bound for any workload and for shift mode: every net rising once a cycle of the fastest clock
        every_cycle = (wire_cap + sum(sink_caps.values())) * volts * fastest * 1e-9
        result['every_cycle_ratio'] = every_cycle / narrowest_metal[2]
        if ratio > 1.0 or arguments.all_segments:
            stats['by_segment'] += 1
            worst, by_layer = judge_segments(net, elements, net['pins'], driver, sink_caps, wire_cap, volts, rate,
                                             design, lef, stats)
            metal_by_layer = by_layer
            result.update(ratio=worst[0], element=worst[1], metal_ratio=worst[0], metal_element=worst[1],
                          by_segment=True)
        for layer, (layer_ratio, element) in by_layer.items():
            if layer_ratio > layer_worst.get(layer, (-1.0,))[0]:
                layer_worst[layer] = (layer_ratio, key, element)
        for layer, (layer_ratio, element) in metal_by_layer.items():
            if layer_ratio > metal_worst.get(layer, (-1.0,))[0]:
                metal_worst[layer] = (layer_ratio, key, element)
        results.append(result)

    if limits.missing:
        for layer, nets in sorted(limits.missing.items()):
            problems.append(f'layer {layer} has no DCCURRENTDENSITY in the LEF, used by {len(nets)} nets '
                            f'(e.g. {unescape(nets[0])})')
    if unrouted:
        problems.append(f'{len(unrouted)} nets with two or more pins have no routing (e.g. {unrouted[0]})')
    if no_extraction:
        problems.append(f'{len(no_extraction)} routed nets have no *D_NET in the SPEF (e.g. {no_extraction[0]})')
    if load_missing:
        problems.append(f'{len(load_missing)} load pins have no capacitance (e.g. {load_missing[0]})')
    over = sorted((result for result in results if result['ratio'] > 1.0), key=lambda item: -item['ratio'])

    groups = {
        'clock tree': set(clock_of),
        'SRAM inputs': sram_nets,
        'reset trees': reset_nets,
    }
    if arguments.scan_enable:
        groups[f'{arguments.scan_enable} tree'] = scan_nets
    elapsed = time.time() - started
    return {
        'design': design, 'lef': lef, 'units': units, 'volts': volts, 'spef_units': spef_units,
        'frequency': frequency, 'results': results, 'single': single, 'no_rate': no_rate, 'stats': stats,
        'layer_worst': layer_worst, 'metal_worst': metal_worst, 'unlimited': set(limits.missing), 'over': over,
        'problems': problems, 'groups': groups, 'clock_count': len(clock_of), 'tied': tied,
        'resets_tied': resets_tied, 'elapsed': elapsed,
    }


def format_report(data, arguments):
    units = data['units']
    lef = data['lef']
    stats = data['stats']
    results = data['results']
    by_position = {result['position']: result for result in results}
    lines = [f'current density nets: design {data["design"].name}, {Path(arguments.def_file).name}']
    lines.append(f'supply {data["volts"]:g} V, the largest nom_voltage or VDD voltage_map of '
                 f'{len(arguments.liberty)} Liberty files')
    units_text = ', '.join(f'{name} {scale:g} pF' for name, scale in data['spef_units'])
    lines.append(f'wire capacitance from the largest *D_NET total of {len(data["spef_units"])} SPEF files '
                 f'(C_UNIT {units_text})')
    lines.append('clocks ' + ', '.join(f'{clock} {value / 1e6:.1f} MHz' for clock, value in data['frequency'].items()))
    lines.append('')
    over_segment = sum(1 for result in data['over'] if result['by_segment'])
    counts = [
        ('nets in NETS', len(data['design'].nets) + len(data['design'].supply_nets), ''),
        ('supply nets in NETS', len(data['design'].supply_nets), 'left to the grid check'),
        ('nets judged', len(results), ''),
        ('single-pin nets', data['single'], 'not judged'),
        ('nets with no rate known', data['no_rate'], 'one rising edge per cycle of the fastest clock'),
        ('nets judged by segment', stats['by_segment'], f'{over_segment} over their limit'),
        ('clock nets', data['clock_count'], ''),
        ('clock pins tied off', data['tied'], 'on nets driven by tie cells'),
        ('reset pins tied off', data['resets_tied'], 'left out of the reset trees'),
    ]
    for title, value, remark in counts:
        lines.append(f'{title:<26} {value:>7}' + (f'  ({remark})' if remark else ''))
    if stats['by_segment']:
        lines.append(f'segment trees: {stats["pins_nearest_shape"]} pins joined at the nearest routing point, '
                     f'{stats["pins_at_origin"]} at the cell origin, {stats["nets_with_loops"]} nets with loops, '
                     f'{stats["nets_not_connected"]} with routing apart from the driver')
    for title, table in (('worst ratio by layer', data['layer_worst']),
                         ('worst ratio by layer, patches left out', data['metal_worst'])):
        lines.append('')
        lines.append(title)
        lines.append(f'  {"layer":<10} {"limit":<13} {"ratio":>7}  {"element":<16} {"place (um)":<22} net')
        for layer in lef.layer_order:
            entry = lef.layers[layer]
            if entry['type'] not in ('ROUTING', 'CUT') or (entry['limit'] is None and layer not in data['unlimited']):
                continue
            if entry['limit'] is None:
                lines.append(f'  {layer:<10} {"none":<13} {"-":>7}  used, but with no DCCURRENTDENSITY')
                continue
            unit = 'mA/cut' if entry['type'] == 'CUT' else 'mA/um'
            limit = f'{entry["limit"]:g} {unit}'
            if layer not in table:
                lines.append(f'  {layer:<10} {limit:<13} {"-":>7}  not used')
                continue
            ratio, net, element = table[layer]
            lines.append(f'  {layer:<10} {limit:<13} {small(ratio, 7)}  {element_text(element, units):<16} '
                         f'{element_place(element, units):<22} {net}')
    header = (f'  {"ratio":>7} {"metal":>7} {"current mA":>10} {"rise MHz":>9}  {"element":<16} {"layer":<9} '
              f'{"place (um)":<22} net')
    lines.append('')
    lines.append('worst nets (ratio against the narrowest element, metal with patches left out)')
    lines.append(header)
    for result in sorted(results, key=lambda item: -item['ratio'])[:10]:
        lines.append(format_net(result, units))
    lines.append('')
    lines.append('worst nets, patches left out')
    lines.append(header)
    for result in sorted(results, key=lambda item: -item['metal_ratio'])[:10]:
        lines.append(format_net(result, units, metal=True))
    lines.append('')
    lines.append(f'every net rising once a cycle of the fastest clock, patches left out (not judged): '
                 f'{sum(1 for result in results if result["every_cycle_ratio"] > 1.0)} nets over 1')
    lines.append(f'  {"ratio":>7}  {"element":<16} {"layer":<9} {"place (um)":<22} net')
    for result in sorted(results, key=lambda item: -item['every_cycle_ratio'])[:WORST_FEW]:
        element = result['metal_element']
        lines.append(f'  {small(result["every_cycle_ratio"], 7)}  {element_text(element, units):<16} {element[1]:<9} '
                     f'{element_place(element, units):<22} {result["net"]}')
    for title, members in data['groups'].items():
        chosen = sorted((by_position[position] for position in members if position in by_position),
                        key=lambda item: -item['ratio'])
        lines.append('')
        lines.append(f'{title}: {len(members)} nets')
        if chosen:
            lines.append(header)
        for result in chosen[:WORST_FEW]:
            lines.append(format_net(result, units))
    reasons = []
    if data['over']:
        worst = data['over'][0]
        reasons.append(f'{len(data["over"])} nets over their limit, worst {worst["net"]} at {worst["ratio"]:.3f}')
        lines.append('')
        lines.append('nets over their limit')
        lines.append(header)
        for result in data['over'][:50]:
            lines.append(format_net(result, units))
    if data['problems']:
        lines.append('')
        for problem in data['problems'][:50]:
            lines.append(f'error: {problem}')
        reasons.extend(data['problems'])
    lines.append('')
    lines.append(f'run time {data["elapsed"]:.0f} s')
    lines.append(NOTE)
    if reasons:
        more = f'; {len(reasons) - 3} more' if len(reasons) > 3 else ''
        lines.append(f'current density nets: FAIL ({"; ".join(reasons[:3])}{more})')
    else:
        lines.append('current density nets: PASS')
    return '\n'.join(lines) + '\n', not reasons


def small(value, width, places=3):
    return f'{value:{width}.{places}f}' if value >= 0.001 or value == 0 else f'{value:{width}.1e}'


def format_net(result, units, metal=False):
    element = result['metal_element'] if metal else result['element']
    return (f'  {small(result["ratio"], 7)} {small(result["metal_ratio"], 7)} {small(result["current"], 10, 5)} '
            f'{small(result["rate"] / 1e6, 9)}  {element_text(element, units):<16} {element[1]:<9} '
            f'{element_place(element, units):<22} {result["net"]}' + (' (by segment)' if result['by_segment'] else ''))


def json_summary(data, passed):
    units = data['units']

    def net_entry(result):
        element = result['element']
        return {'net': result['net'], 'ratio': round(result['ratio'], 5),
                'bound_ratio': round(result['bound_ratio'], 5), 'metal_ratio': round(result['metal_ratio'], 5),
                'current_mA': result['current'], 'rising_per_s': result['rate'], 'rate_source': result['rate_source'],
                'element': element_text(element, units), 'layer': element[1],
                'place_um': element_place(element, units), 'by_segment': result['by_segment']}

    def layer_table(table):
        return {layer: {'ratio': round(ratio, 5), 'net': net, 'element': element_text(element, units),
                        'place_um': element_place(element, units)} for layer, (ratio, net, element) in table.items()}

    by_position = {result['position']: result for result in data['results']}
    ranked = sorted(data['results'], key=lambda item: -item['ratio'])
    return {
        'pass': passed,
        'volts': data['volts'],
        'clocks_hz': data['frequency'],
        'counts': {'nets': len(data['design'].nets), 'judged': len(data['results']), 'single_pin': data['single'],
                   'no_rate': data['no_rate'], 'by_segment': data['stats']['by_segment'],
                   'clock_nets': data['clock_count'], 'clock_pins_tied_off': data['tied'],
                   'reset_pins_tied_off': data['resets_tied']},
        'segment_trees': {name: value for name, value in data['stats'].items() if name != 'by_segment'},
        'layers': layer_table(data['layer_worst']),
        'layers_patches_left_out': layer_table(data['metal_worst']),
        'worst': [net_entry(result) for result in ranked[:10]],
        'groups': {title: {'count': len(members),
                           'worst': [net_entry(result) for result in sorted(
                               (by_position[p] for p in members if p in by_position),
                               key=lambda item: -item['ratio'])[:WORST_FEW]]}
                   for title, members in data['groups'].items()},
        'over': [net_entry(result) for result in data['over']],
        'every_cycle': [{'net': result['net'], 'ratio': round(result['every_cycle_ratio'], 5)}
                        for result in sorted(data['results'], key=lambda item: -item['every_cycle_ratio'])[:WORST_FEW]],
        'problems': data['problems'],
        'run_time_s': round(data['elapsed'], 1),
        'note': NOTE,
    }


def main():
    parser = argparse.ArgumentParser(description='Bounds the average current of every signal and clock net of a '
                                                 'final layout and compares it with the LEF DCCURRENTDENSITY limits.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='technology LEF first, then cells and macros')
    parser.add_argument('--spef', action='append', required=True, help='one per corner, the largest total is used')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--clock', action='append', required=True, help='clock port')
    parser.add_argument('--sdc', help='constraints with set_load for the output ports')
    parser.add_argument('--scan-enable')
    parser.add_argument('--all-segments', action='store_true', help='judge every net by segment (slower)')
    parser.add_argument('--report')
    parser.add_argument('--json')
    arguments = parser.parse_args()
    try:
        data = run(arguments)
        text, passed = format_report(data, arguments)
        summary = json_summary(data, passed)
    except CheckError as error:
        text = f'error: {error}\n{NOTE}\ncurrent density nets: FAIL ({error})\n'
        passed = False
        summary = {'pass': False, 'problems': [str(error)], 'note': NOTE}
    except Exception as error:
        text = f'error: {type(error).__name__}: {error}\n{NOTE}\ncurrent density nets: FAIL (the check did not run)\n'
        passed = False
        summary = {'pass': False, 'problems': [f'{type(error).__name__}: {error}'], 'note': NOTE}
    sys.stdout.write(text)
    if arguments.report:
        Path(arguments.report).write_text(text)
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(summary, indent=1) + '\n')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
