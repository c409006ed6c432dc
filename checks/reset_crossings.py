"""Reset-domain crossings of one final netlist, each matched against the list of known ones.

    python3 checks/reset_crossings.py NETLIST --lib LIBERTY [--lib ...] --list checks/reset_crossings.toml
        --revision a0 --report FILE [--path SOURCE DESTINATION]

The netlist is taken in functional mode with the scan inputs held at the constants of the list. Every
flop and latch gets the set of reset pins that clear or set it at once, walking back from its
asynchronous pins through the logic that the constants leave sensitized and through the outputs of
flops that are themselves cleared at once. A crossing is a reset in the set of a flop (the source)
that is missing from the set of a place that its output reaches through logic (the destination).
"""
import argparse
import bisect
import re
import sys
import time
import tomllib
from pathlib import Path

sys.setrecursionlimit(20000)

CLASSES = ('synchronizer', 'held', 'hazard')
ENTRY_KEYS = {'name', 'reset', 'from', 'to', 'revisions', 'class', 'reason', 'erratum', 'fix'}


class Fail(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\\r?\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\r?\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup == 'space':
            continue
        value = match.group()
        if match.lastgroup == 'string':
            value = value[1:-1].replace('\\\n', '').replace('\\\r\n', '')
            tokens.append(('word', value))
        else:
            tokens.append((match.lastgroup, value))
    if position != len(text):
        line = text.count('\n', 0, position) + 1
        raise Fail(f'{path}:{line}: cannot read the Liberty text here')
    return tokens


def parse_liberty(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Fail(f'Liberty file {path} is missing or empty')
    tokens = liberty_tokens(path.read_text(errors='replace'), path)
    root = Group('root', [])
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(kind, value=None):
        nonlocal index
        if index >= count or tokens[index][0] != kind or (value is not None and tokens[index][1] != value):
            found = tokens[index][1] if index < count else 'the end'
            raise Fail(f'{path}: expected {value or kind} and found {found!r}')
        index += 1
        return tokens[index - 1][1]

    while index < count:
        kind, value = tokens[index]
        if kind == 'punct' and value == '}':
            index += 1
            stack.pop()
            if not stack:
                raise Fail(f'{path}: unbalanced braces')
            if index < count and tokens[index] == ('punct', ';'):
                index += 1
            continue
        name = expect('word')
        if index < count and tokens[index] == ('punct', ':'):
            index += 1
            stack[-1].attributes[name] = expect('word')
            if index < count and tokens[index] == ('punct', ';'):
                index += 1
            continue
        expect('punct', '(')
        args = []
        while index < count and tokens[index] != ('punct', ')'):
            if tokens[index] != ('punct', ','):
                args.append(tokens[index][1])
            index += 1
        expect('punct', ')')
        if index < count and tokens[index] == ('punct', '{'):
            index += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            if index < count and tokens[index] == ('punct', ';'):
                index += 1
            stack[-1].attributes.setdefault(name, args)
    if len(stack) != 1:
        raise Fail(f'{path}: file ends inside a group')
    libraries = root.children('library')
    if not libraries:
        raise Fail(f'{path}: no library group')
    return libraries


# boolean functions of liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])|(?P<op>[()!'*&+|^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Fail(f'cannot read the function "{text}"')
        position = match.end()
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if kind == 'op' and value == '!':
            index += 1
            node = ('not', primary())
        elif kind == 'op' and value == '(':
            index += 1
            node = either()
            if peek() != ('op', ')'):
                raise Fail(f'unbalanced parentheses in the function "{text}"')
            index += 1
        elif kind == 'name':
            index += 1
            node = ('var', value)
        elif kind == 'const':
            index += 1
            node = ('const', value == '1')
        else:
            raise Fail(f'cannot read the function "{text}"')
        while peek() == ('op', "'"):
            index += 1
            node = ('not', node)
        return node

    def both():
        nonlocal index
        node = primary()
        while True:
            kind, value = peek()
            if kind == 'op' and value in '*&':
                index += 1
                node = ('and', node, primary())
            elif kind in ('name', 'const') or (kind == 'op' and value in '(!'):
                node = ('and', node, primary())
            else:
                return node

    def exclusive():
        nonlocal index
        node = both()
        while peek() == ('op', '^'):
            index += 1
            node = ('xor', node, both())
        return node

    def either():
        nonlocal index
        node = exclusive()
        while peek()[0] == 'op' and peek()[1] in '+|':
            index += 1
            node = ('or', node, exclusive())
        return node

    tree = either()
    if index != len(tokens):
        raise Fail(f'cannot read the function "{text}"')
    return tree


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left and right
    if kind == 'or':
        return left or right
    return left != right


def sensitivity(tree, constants):
    """Constant value of the function under the given constants (or None) and the inputs it still depends on."""
    free = sorted(variables(tree) - set(constants))
    if len(free) > 12:
        raise Fail('function with more than 12 free inputs')
    results = {}
    for pattern in range(1 << len(free)):
        values = dict(constants)
        values.update({name: bool(pattern >> bit & 1) for bit, name in enumerate(free)})
        results[pattern] = evaluate(tree, values)
    outcomes = set(results.values())
    value = outcomes.pop() if len(outcomes) == 1 else None
    depends = set()
    for bit, name in enumerate(free):
        if any(results[pattern] != results[pattern ^ (1 << bit)] for pattern in results):
            depends.add(name)
    return value, depends


# cell models

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.functions = {}
        self.state_outputs = {}
        self.asynchronous = None
        self.data = None
        self.clock = None
        self.enable_pins = set()
        self.clock_pin = None
        self.gated_pin = None
        self._cache = {}

    def combinational(self, constants):
        key = tuple(sorted(constants.items()))
        if key not in self._cache:
            self._cache[key] = {pin: sensitivity(tree, constants) for pin, tree in self.functions.items()}
        return self._cache[key]


def is_true(text):
    return str(text).strip().strip('"').lower() == 'true'


def cell_model(group, bus_types):
    cell = Cell(group.args[0])
    pins = []
    for child in group.groups:
        if child.kind == 'pin':
            pins.append((child.args[0], child, 1))
        elif child.kind == 'bus':
            type_name = child.get('bus_type')
            if type_name not in bus_types:
                raise Fail(f'cell {cell.name}: bus {child.args[0]} of unknown type {type_name}')
            pins.append((child.args[0], child, bus_types[type_name]))
    internal = set()
    for name, pin, width in pins:
        direction = str(pin.get('direction', '')).strip('"').strip()
        if direction == 'internal':
            internal.add(name)
            continue
        if direction not in ('input', 'output', 'inout'):
            raise Fail(f'cell {cell.name}: pin {name} has no direction')
        cell.widths[name] = width
        if direction == 'input':
            cell.inputs.add(name)
        else:
            cell.outputs.add(name)
        if is_true(pin.get('clock_gate_enable_pin')) or is_true(pin.get('clock_gate_test_pin')):
            cell.enable_pins.add(name)
        if is_true(pin.get('clock_gate_clock_pin')):
            cell.clock_pin = name
        if is_true(pin.get('clock_gate_out_pin')):
            cell.gated_pin = name

    if group.get('clock_gating_integrated_cell'):
        if not (cell.enable_pins and cell.clock_pin and cell.gated_pin):
            raise Fail(f'cell {cell.name}: clock gate without enable, clock and gated clock pins')
        cell.kind = 'gate'
        return cell

    state = group.children('ff') + group.children('latch')
    if group.children('memory'):
        cell.kind = 'macro'
        return cell
    if state:
        if len(state) > 1:
            raise Fail(f'cell {cell.name}: more than one ff or latch group')
        storage = state[0]
        names = [name for name in storage.args]
        clear = [storage.get(attribute) for attribute in ('clear', 'preset') if storage.get(attribute)]
        cell.asynchronous = parse_function(' + '.join(f'({text.strip(chr(34))})' for text in clear)) if clear else None
        if storage.kind == 'ff':
            cell.kind = 'ff'
            cell.data = parse_function(storage.get('next_state', '').strip('"'))
            cell.clock = parse_function(storage.get('clocked_on', '').strip('"'))
        else:
            cell.kind = 'latch'
            cell.data = parse_function(storage.get('data_in', '').strip('"'))
            cell.clock = parse_function(storage.get('enable', '').strip('"'))
        for name, pin, width in pins:
            if name in cell.outputs:
                function = str(pin.get('function', '')).strip('"').strip()
                if function not in names and function.rstrip("'") not in names and function.lstrip('!') not in names:
                    raise Fail(f'cell {cell.name}: output {name} is not a plain state output ({function!r})')
                cell.state_outputs[name] = function
        return cell

    for name, pin, width in pins:
        if name not in cell.outputs:
            continue
        function = pin.get('function')
        if function is None:
            raise Fail(f'cell {cell.name}: output {name} has no function')
        tree = parse_function(str(function).strip('"'))
        if variables(tree) & internal or not variables(tree) <= cell.inputs:
            raise Fail(f'cell {cell.name}: cannot evaluate the function of {name}')
        cell.functions[name] = tree
    cell.kind = 'combinational' if cell.outputs else 'physical'
    return cell


def load_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path):
            bus_types = {}
            for kind in library.children('type'):
                try:
                    start, end = int(kind.get('bit_from')), int(kind.get('bit_to'))
                except (TypeError, ValueError):
                    raise Fail(f'{path}: type {kind.args[0]} without bit_from and bit_to')
                bus_types[kind.args[0]] = (start, end)
            # a cell that cannot be modelled fails the check only where the netlist uses it
            for group in library.children('cell'):
                try:
                    cells[group.args[0]] = cell_model(group, bus_types)
                except Fail as error:
                    cells[group.args[0]] = error
    return cells


# netlist

NETLIST_TOKEN = re.compile(r'''
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=])
''', re.S | re.X)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.where = None


def bit_name(name, index=None):
    return name if index is None else f'{name}[{index}]'


def parse_netlist(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Fail(f'netlist {path} is missing or empty')
    text = path.read_text(errors='replace')
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup != 'space':
            value = match.group()
            if match.lastgroup == 'escaped':
                value = value[1:]
            tokens.append((match.lastgroup, value, match.start()))
    if position != len(text):
        raise Fail(f'{path}:{text.count(chr(10), 0, position) + 1}: cannot read the netlist here')

    netlist = Netlist()
    index = 0
    count = len(tokens)

    newlines = [match.start() for match in re.finditer('\n', text)]

    def where(at=None):
        offset = tokens[min(index if at is None else at, count - 1)][2] if count else 0
        return f'{path}:{bisect.bisect_right(newlines, offset - 1) + 1}'

    def peek(value=None):
        if index >= count:
            return False if value is not None else None
        return tokens[index][1] == value if value is not None else tokens[index]

    def take(value=None, kinds=None):
        nonlocal index
        if index >= count:
            raise Fail(f'{path}:{len(newlines) + 1}: netlist ends early')
        kind, found, _ = tokens[index]
        if (value is not None and found != value) or (kinds and kind not in kinds):
            raise Fail(f'{where()}: cannot parse the netlist at {found!r}')
        index += 1
        return found

    def identifier():
        return take(kinds=('name', 'escaped'))

    def bits_of(name):
        span = netlist.ranges.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return [bit_name(name, bit) for bit in range(span[0], span[1] + step, step)]

    def expression():
        if peek('{'):
            take('{')
            bits = []
            while True:
                bits += expression()
                if peek('}'):
                    take('}')
                    return bits
                take(',')
        kind = peek()[0] if peek() else None
        if kind == 'constant':
            literal = take().lower()
            width_text, _, digits = literal.partition("'")
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[digits.lstrip('s')[0]]
            digits = digits.lstrip('s')[1:].replace('_', '')
            if any(character in 'xz' for character in digits):
                raise Fail(f'{where()}: unknown constant {literal}')
            value = int(digits, base)
            width = int(width_text) if width_text else 32
            return [f"1'b{value >> bit & 1}" for bit in reversed(range(width))]
        name = identifier()
        if peek('['):
            take('[')
            high = int(take(kinds=('number',)))
            if peek(':'):
                take(':')
                low = int(take(kinds=('number',)))
                take(']')
                step = -1 if high >= low else 1
                return [bit_name(name, bit) for bit in range(high, low + step, step)]
            take(']')
            return [bit_name(name, high)]
        return bits_of(name)

    take('module')
    identifier()
    if peek('('):
        take('(')
        while not peek(')'):
            identifier()
            if peek(','):
                take(',')
        take(')')
    take(';')

    while True:
        if index >= count:
            raise Fail(f'{path}: no endmodule')
        keyword = tokens[index][1]
        if keyword == 'endmodule':
            break
        if keyword in ('input', 'output', 'inout', 'wire'):
            take()
            span = None
            if peek('['):
                take('[')
                high = int(take(kinds=('number',)))
                take(':')
                low = int(take(kinds=('number',)))
                take(']')
                span = (high, low)
            while True:
                name = identifier()
                if span:
                    netlist.ranges[name] = span
                if keyword != 'wire':
                    netlist.ports[name] = keyword
                    netlist.port_bits[name] = bits_of(name)
                if peek(';'):
                    take(';')
                    break
                take(',')
            continue
        if keyword == 'assign':
            take()
            left = expression()
            take('=')
            right = expression()
            take(';')
            if len(left) != len(right):
                raise Fail(f'{where()}: assign of {len(right)} bits to {len(left)}')
            netlist.assigns += list(zip(left, right))
            continue
        line = index
        master = take(kinds=('name', 'escaped'))
        name = identifier()
        take('(')
        connections = {}
        while not peek(')'):
            take('.')
            pin = identifier()
            take('(')
            connections[pin] = [] if peek(')') else expression()
            take(')')
            if peek(','):
                take(',')
            elif not peek(')'):
                raise Fail(f'{where()}: cannot parse the connections of {name}')
        take(')')
        take(';')
        netlist.instances.append((master, name, connections, line))
    netlist.where = where
    return netlist


# design graph

class Instance:
    __slots__ = ('name', 'cell', 'pins', 'line')

    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.line = line


class Design:
    def __init__(self, netlist, cells, constants):
        self.drivers = {}
        self.sinks = {}
        self.instances = []
        self.inputs = set()
        self.outputs = []
        self.constants = {}
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits[port]:
                if direction == 'input':
                    self.drive(bit, ('port', bit))
                    self.inputs.add(bit)
                elif direction == 'output':
                    self.outputs.append(bit)
                else:
                    raise Fail(f'inout port {port} cannot be taken')
        for master, name, connections, line in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                raise Fail(f'{netlist.where(line)}: no Liberty for cell {master} of {name}')
            if isinstance(cell, Fail):
                raise Fail(f'{netlist.where(line)}: {name}: {cell}')
            instance = Instance(name, cell, line)
            for pin, bits in connections.items():
                width = cell.widths.get(pin)
                if width is None:
                    raise Fail(f'{netlist.where(line)}: cell {master} has no pin {pin} ({name})')
                if width == 1:
                    if len(bits) > 1:
                        raise Fail(f'{netlist.where(line)}: {len(bits)} bits on pin {pin} of {name}')
                    pin_bits = [(pin, bits[0])] if bits else []
                else:
                    start, end = width
                    order = list(range(start, end - 1, -1)) if start >= end else list(range(start, end + 1))
                    if bits and len(bits) != len(order):
                        raise Fail(f'{netlist.where(line)}: {len(bits)} bits on bus {pin} of {name}, which has {len(order)}')
                    pin_bits = list(zip((f'{pin}[{bit}]' for bit in order), bits))
                for pin_bit, net in pin_bits:
                    instance.pins[pin_bit] = net
                    if pin in cell.outputs:
                        self.drive(net, (instance, pin_bit))
                    else:
                        self.sinks.setdefault(net, []).append((instance, pin_bit))
            self.instances.append(instance)
        for left, right in netlist.assigns:
            self.drive(left, ('assign', right))
            self.sinks.setdefault(right, []).append(('assign', left))
        for output in self.outputs:
            self.sinks.setdefault(output, []).append(('port', output))

        for name, value in constants.items():
            if name not in self.inputs:
                raise Fail(f'the constant input {name} is not an input port of the netlist')
            self.constants[name] = value
        self.propagate_constants()

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise Fail(f'a constant is driven by {driver}')
        if net in self.drivers:
            raise Fail(f'net {net} has two drivers')
        self.drivers[net] = driver

    def value(self, net):
        if net.startswith("1'b"):
            return net == "1'b1"
        return self.constants.get(net)

    def pin_constants(self, instance):
        constants = {}
        for pin, net in instance.pins.items():
            value = self.value(net)
            if value is not None:
                constants[pin] = value
        return constants

    def propagate_constants(self):
        work = [instance for instance in self.instances if instance.cell.kind == 'combinational']
        work += [('assign', left) for left, driver in self.drivers.items() if driver[0] == 'assign']
        while work:
            item = work.pop()
            changed = []
            if isinstance(item, tuple):
                value = self.value(self.drivers[item[1]][1])
                if value is not None and item[1] not in self.constants:
                    self.constants[item[1]] = value
                    changed.append(item[1])
            else:
                results = item.cell.combinational(self.pin_constants(item))
                for pin, (value, _) in results.items():
                    net = item.pins.get(pin)
                    if net is not None and value is not None and net not in self.constants:
                        self.constants[net] = value
                        changed.append(net)
            for net in changed:
                for sink, _ in self.sinks.get(net, []):
                    if sink == 'assign':
                        work.append(('assign', _))
                    elif sink != 'port' and sink.cell.kind == 'combinational':
                        work.append(sink)

    def live_inputs(self, instance, output):
        """Inputs of a combinational instance that its output still depends on."""
        results = instance.cell.combinational(self.pin_constants(instance))
        return [pin for pin in results[output][1] if pin in instance.pins]


def flop_name(name):
    return name.split('$', 1)[0]


# analysis

class Analysis:
    def __init__(self, design, resets, receivers):
        self.design = design
        self.resets = resets
        self.receivers = receivers
        self.net_resets = {}
        self.element_resets = {}
        self.in_progress = set()
        self.reach = {}

    # at-once reset sets
    def reset_set(self, net):
        if net in self.net_resets:
            return self.net_resets[net]
        if net in self.in_progress:
            raise Fail(f'loop in the reset logic at net {net}')
        self.in_progress.add(net)
        result = frozenset()
        driver = self.design.drivers.get(net)
        if self.design.value(net) is not None or driver is None:
            pass
        elif driver[0] == 'port':
            if net in self.resets:
                result = frozenset([net])
            else:
                raise Fail(f'an asynchronous pin is reached from input {net}, which is not a reset')
        elif driver[0] == 'assign':
            result = self.reset_set(driver[1])
        else:
            instance, pin = driver
            kind = instance.cell.kind
            if kind == 'combinational':
                for live in self.design.live_inputs(instance, pin):
                    result |= self.reset_set(instance.pins[live])
            elif kind in ('ff', 'latch'):
                result = self.element_set(instance)
        self.in_progress.discard(net)
        self.net_resets[net] = result
        return result

    def element_set(self, instance):
        if instance.name not in self.element_resets:
            cell = instance.cell
            result = frozenset()
            if cell.asynchronous:
                for pin in self.design_pins(instance, cell.asynchronous):
                    result |= self.reset_set(instance.pins[pin])
            self.element_resets[instance.name] = result
        return self.element_resets[instance.name]

    def design_pins(self, instance, tree):
        constants = {pin: value for pin, value in self.design.pin_constants(instance).items() if pin in variables(tree)}
        live = sensitivity(tree, constants)[1]
        return [pin for pin in live if pin in instance.pins]

    # resets of the sources that reach a net, as a set
    def reach_set(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.reach:
                stack.pop()
                continue
            inputs = self.fan_in(current)
            pending = [item for item in inputs if item not in self.reach]
            if pending:
                if current in self.in_progress:
                    raise Fail(f'combinational loop through net {current}')
                self.in_progress.add(current)
                stack += pending
                continue
            self.in_progress.discard(current)
            stack.pop()
            result = self.own_source_set(current)
            for item in inputs:
                result |= self.reach[item]
            self.reach[current] = result
        return self.reach[net]

    def fan_in(self, net):
        """Nets whose sources reach this net, one combinational step back."""
        if self.design.value(net) is not None:
            return []
        driver = self.design.drivers.get(net)
        if driver is None or driver[0] == 'port':
            return []
        if driver[0] == 'assign':
            return [driver[1]]
        instance, pin = driver
        kind = instance.cell.kind
        if kind == 'combinational':
            return [instance.pins[live] for live in self.design.live_inputs(instance, pin)]
        if kind == 'gate' and pin == instance.cell.gated_pin and instance.cell.clock_pin in instance.pins:
            return [instance.pins[instance.cell.clock_pin]]
        return []

    def own_source_set(self, net):
        driver = self.design.drivers.get(net)
        if self.design.value(net) is None and driver and isinstance(driver[0], Instance):
            if driver[0].cell.kind in ('ff', 'latch'):
                return self.element_set(driver[0])
        return frozenset()

    def sources_of(self, net, missing):
        """Source flops that reach the net and hold one of the missing resets, with one path to each."""
        found = {}
        seen = {net: None}
        queue = [net]
        while queue:
            current = queue.pop()
            driver = self.design.drivers.get(current)
            if self.design.value(current) is None and driver and isinstance(driver[0], Instance):
                instance = driver[0]
                if instance.cell.kind in ('ff', 'latch'):
                    if self.element_set(instance) & missing and instance.name not in found:
                        found[instance.name] = (instance, current, seen)
                    continue
            for item in self.fan_in(current):
                if item not in seen and self.reach_set(item) & missing:
                    seen[item] = current
                    queue.append(item)
        return found

    # destinations
    def gate_set(self, instance, visiting=()):
        if instance.name in visiting:
            raise Fail(f'clock gate {instance.name} is in its own clock')
        result = None
        sinks = 0
        for sink, pin in self.clock_sinks(instance.pins.get(instance.cell.gated_pin)):
            sinks += 1
            if sink == 'port':
                here = self.receivers_of(pin)
            elif sink.cell.kind in ('ff', 'latch'):
                here = self.element_set(sink)
            elif sink.cell.kind == 'gate' and pin == sink.cell.clock_pin:
                here = self.gate_set(sink, visiting + (instance.name,))
            else:
                here = frozenset()
            result = here if result is None else result & here
        return result if result is not None else frozenset()

    def clock_sinks(self, net):
        if net is None:
            return
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for sink, pin in self.design.sinks.get(current, []):
                if sink == 'assign':
                    if pin not in seen:
                        seen.add(pin)
                        stack.append(pin)
                elif sink == 'port':
                    yield sink, pin
                elif sink.cell.kind == 'combinational':
                    for output in sink.cell.outputs:
                        net_out = sink.pins.get(output)
                        if net_out and pin in self.design.live_inputs(sink, output) and net_out not in seen:
                            seen.add(net_out)
                            stack.append(net_out)
                elif sink.cell.kind in ('ff', 'latch', 'gate', 'macro'):
                    yield sink, pin

    def receivers_of(self, port):
        for pattern, resets in self.receivers:
            if pattern.fullmatch(port):
                return resets
        raise Fail(f'output {port} has no receiver reset in the list')

    def destinations(self):
        """(name, set of resets, nets that reach it, pins) of every destination."""
        for instance in self.design.instances:
            cell = instance.cell
            if cell.kind in ('ff', 'latch'):
                pins = self.design_pins(instance, cell.data) + self.design_pins(instance, cell.clock)
                yield flop_name(instance.name), self.element_set(instance), instance, pins
            elif cell.kind == 'gate':
                pins = [pin for pin in cell.enable_pins if pin in instance.pins
                        and self.design.value(instance.pins[pin]) is None]
                if pins:
                    yield instance.name, self.gate_set(instance), instance, pins
            elif cell.kind == 'macro':
                for pin, net in instance.pins.items():
                    if pin.split('[')[0] in cell.inputs:
                        yield f'{instance.name}/{pin}', frozenset(), instance, [pin]
        for port in self.design.outputs:
            yield port, self.receivers_of(port), None, [port]

    def crossings(self):
        found = []
        all_resets = frozenset(self.resets)
        for name, held, instance, pins in self.destinations():
            missing = all_resets - held
            if not missing:
                continue
            for pin in pins:
                net = instance.pins[pin] if instance else pin
                if not self.reach_set(net) & missing:
                    continue
                pin_name = f'{instance.name}/{pin}' if instance else pin
                for source, (element, start, seen) in self.sources_of(net, missing).items():
                    for reset in sorted(self.element_set(element) & missing):
                        found.append((reset, flop_name(source), name, held, pin_name, start, seen))
        unique = {}
        for reset, source, destination, held, pin_name, start, seen in found:
            unique.setdefault((reset, source, destination), (held, pin_name, start, seen))
        return unique

    def path(self, destination_pin, start, seen):
        """Cells from the source's output net to the destination pin."""
        steps = []
        current = start
        while current is not None:
            driver = self.design.drivers.get(current)
            label = current
            if driver and isinstance(driver[0], Instance):
                label = f'{driver[0].name} ({driver[0].cell.name}/{driver[1]}) -> {current}'
            steps.append(label)
            current = seen.get(current)
        if steps[-1].split(' -> ')[-1] != destination_pin:
            steps.append(destination_pin)
        return steps


# list of crossings

def glob(pattern):
    return re.compile(''.join('.*' if character == '*' else '.' if character == '?' else re.escape(character)
                              for character in pattern))


def load_list(path, revision):
    path = Path(path)
    if not path.is_file():
        raise Fail(f'list {path} is missing')
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Fail(f'{path}: {error}')
    resets = data.get('resets')
    revisions = data.get('revisions')
    constants = data.get('constants')
    receivers = data.get('receivers')
    if not resets or not revisions or constants is None or receivers is None:
        raise Fail(f'{path}: resets, revisions, constants and receivers must all be given')
    if revision not in revisions:
        raise Fail(f'revision {revision} is not one of {", ".join(revisions)}')
    receiver_list = []
    for pattern, names in receivers.items():
        unknown = set(names) - set(resets)
        if unknown:
            raise Fail(f'{path}: receiver {pattern} names unknown resets {sorted(unknown)}')
        receiver_list.append((glob(pattern), frozenset(names)))
    entries = []
    names = set()
    for number, entry in enumerate(data.get('crossing', []), 1):
        label = entry.get('name', f'crossing {number}')
        unknown = set(entry) - ENTRY_KEYS
        missing = {'name', 'reset', 'from', 'to', 'revisions', 'class', 'reason'} - set(entry)
        if unknown or missing:
            raise Fail(f'{path}: entry {label}: ' + ', '.join(
                ([f'unknown keys {sorted(unknown)}'] if unknown else []) + ([f'missing {sorted(missing)}'] if missing else [])))
        if label in names:
            raise Fail(f'{path}: entry name {label} is used twice')
        names.add(label)
        entry['reset'] = [entry['reset']] if isinstance(entry['reset'], str) else entry['reset']
        if not entry['reset'] or set(entry['reset']) - set(resets):
            raise Fail(f'{path}: entry {label}: unknown reset {entry["reset"]}')
        if entry['class'] not in CLASSES:
            raise Fail(f'{path}: entry {label}: class must be one of {", ".join(CLASSES)}')
        if set(entry['revisions']) - set(revisions):
            raise Fail(f'{path}: entry {label}: unknown revisions {sorted(set(entry["revisions"]) - set(revisions))}')
        if entry['class'] == 'hazard' and not (entry.get('erratum') or entry.get('fix')):
            raise Fail(f'{path}: entry {label}: a hazard needs an erratum or a fix')
        if entry['class'] != 'hazard' and (entry.get('erratum') or entry.get('fix')):
            raise Fail(f'{path}: entry {label}: only a hazard takes an erratum or a fix')
        if not str(entry['reason']).strip():
            raise Fail(f'{path}: entry {label}: empty reason')
        if revision in entry['revisions']:
            entry = dict(entry, sources=[glob(item) for item in entry['from']],
                         targets=[glob(item) for item in entry['to']])
            entries.append(entry)
    if any(value not in (0, 1) for value in constants.values()):
        raise Fail(f'{path}: constants must be 0 or 1')
    constants = {name: bool(value) for name, value in constants.items()}
    return resets, constants, receiver_list, entries


def matching_entry(entries, reset, source, destination):
    for entry in entries:
        if reset in entry['reset'] and any(item.fullmatch(source) for item in entry['sources']) \
                and any(item.fullmatch(destination) for item in entry['targets']):
            return entry
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', default=[], required=True)
    parser.add_argument('--list', required=True)
    parser.add_argument('--revision', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--path', nargs=2, action='append', default=[], metavar=('SOURCE', 'DESTINATION'),
                        help='print the cells between a source and a destination of a crossing')
    args = parser.parse_args()
    started = time.time()
    try:
        resets, constants, receivers, entries = load_list(args.list, args.revision)
        cells = load_cells(args.lib)
        netlist = parse_netlist(args.netlist)
        design = Design(netlist, cells, constants)
        for reset in resets:
            if reset not in design.inputs:
                raise Fail(f'reset {reset} is not an input port of the netlist')
        analysis = Analysis(design, resets, receivers)
        crossings = analysis.crossings()
    except Fail as error:
        print(f'FAIL {error}')
        return 1

    failures = []
    matched = {}
    lines = []
    by_entry = {entry['name']: 0 for entry in entries}
    by_reset = {reset: 0 for reset in resets}
    by_class = {name: 0 for name in CLASSES}
    for (reset, source, destination) in sorted(crossings):
        held = crossings[(reset, source, destination)][0]
        kept = ','.join(sorted(held)) or '-'
        entry = matching_entry(entries, reset, source, destination)
        if entry is None:
            failures.append(f'FAIL unlisted crossing {reset}: {source} -> {destination} (cleared by {kept})')
            lines.append(f'{reset}\t{source}\t{destination}\t{kept}\tUNLISTED')
            continue
        by_entry[entry['name']] += 1
        by_reset[reset] += 1
        by_class[entry['class']] += 1
        lines.append(f'{reset}\t{source}\t{destination}\t{kept}\t{entry["class"]}\t{entry["name"]}')
    for entry in entries:
        if not by_entry[entry['name']]:
            failures.append(f'FAIL entry {entry["name"]} matches no crossing on {args.revision}')

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with report.open('w') as out:
        out.write(f'# reset-domain crossings of {args.netlist}, revision {args.revision}, '
                  f'written by checks/reset_crossings.py\n')
        out.write(f'# {len(design.instances)} instances, '
                  f'{sum(1 for name in analysis.element_resets if analysis.element_resets[name])} elements cleared at once, '
                  f'{len(crossings)} crossings\n\n')
        out.write('flops and latches by the resets that clear them at once\n')
        groups = {}
        for instance in design.instances:
            if instance.cell.kind in ('ff', 'latch'):
                held = analysis.element_set(instance)
                groups[held] = groups.get(held, 0) + 1
        for held, count in sorted(groups.items(), key=lambda item: (len(item[0]), sorted(item[0]))):
            out.write(f'  {",".join(sorted(held)) or "none"}\t{count}\n')
        out.write('by entry\n')
        for entry in entries:
            out.write(f'  {entry["name"]}\t{",".join(entry["reset"])}\t{entry["class"]}\t{by_entry[entry["name"]]}\n')
        out.write('by reset\n')
        for reset in resets:
            out.write(f'  {reset}\t{by_reset[reset]}\n')
        out.write('by class\n')
        for name in CLASSES:
            out.write(f'  {name}\t{by_class[name]}\n')
        out.write('\nreset\tsource\tdestination\tdestination cleared by\tclass\tentry\n')
        out.write('\n'.join(lines) + '\n')
        for source, destination in args.path:
            out.write(f'\npath {source} -> {destination}\n')
            for reset in resets:
                key = (reset, source, destination)
                if key in crossings:
                    held, pin_name, start, seen = crossings[key]
                    out.write('\n'.join(f'  {step}' for step in analysis.path(pin_name, start, seen)) + '\n')
                    break
            else:
                out.write('  no such crossing\n')

    for source, destination in args.path:
        for reset in resets:
            key = (reset, source, destination)
            if key in crossings:
                held, pin_name, start, seen = crossings[key]
                print(f'path {reset}: {source} -> {destination}')
                for step in analysis.path(pin_name, start, seen):
                    print(f'  {step}')
                break
        else:
            print(f'path {source} -> {destination}: no such crossing')

    print(f'{args.revision}: {len(crossings)} crossings, ' +
          ', '.join(f'{reset} {by_reset[reset]}' for reset in resets) + '; ' +
          ', '.join(f'{name} {by_class[name]}' for name in CLASSES) +
          f'; {time.time() - started:.0f} s, report {report}')
    shown = failures[:40]
    for line in shown:
        print(line)
    if len(failures) > len(shown):
        print(f'FAIL {len(failures) - len(shown)} more, see {report}')
    if failures:
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
