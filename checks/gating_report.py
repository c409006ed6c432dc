"""Clock gating report of a final netlist.

Traces the clock pin of every flip-flop, clock gate and SRAM back through buffers and
inverters to its clock port, and splits the flops into gated (a clock gate on the way) and
ungated ones, by unit and by register group. With the power table by instance of the
sign-off power check it gives the power of gated and ungated flops, of the clock tree above
and below the gates, of the gates, of the SRAMs and of the other logic.

    python3 checks/gating_report.py NETLIST POWER_TSV [--groups N] [--json OUT]
    python3 checks/gating_report.py NETLIST --no-power      (flops only, for a netlist before layout)

--gates FILE writes every clock gate with its flops, by register group, as a table.

It fails on a missing or empty input, a netlist statement or power row it can't parse, a
flop or gate whose clock it can't trace to a port, and a cell of the netlist that the power
table does not hold (or the reverse).
"""
import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r'^sg13g2_(s?df\w*|dfrbp\w*)$')
GATE = re.compile(r'^sg13g2_(s?lgcp)_\d+$')
BUFFER = re.compile(r'^sg13g2_(buf|dlygate\w*)_\d+$|^sg13g2_dlygate\w+$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')
MACRO = re.compile(r'^RM_IHPSG13_')
FLOP_CLOCK = 'CLK'
MACRO_CLOCKS = ('A_CLK', 'B_CLK')
INPUTS = {'A', 'CLK', 'GATE', 'SCE', 'D', 'SCD', 'RESET_B'}


class Fail(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def parse_netlist(path):
    """cells: name -> (type, {pin: net}); ports: set of input port names (bits as name[i])"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Fail(f'netlist {path}: {error}')
    if 'module ' not in text or 'endmodule' not in text:
        raise Fail(f'netlist {path}: no module')
    body = text[text.index('module '):text.index('endmodule')]
    statements = body.split(';')
    inputs = set()
    cells = {}
    header = True
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        if header:
            header = False  # module name and its port list
            continue
        keyword = words.split()[0]
        if keyword in ('input', 'output', 'inout', 'wire'):
            if keyword == 'input':
                match = re.match(r'input\s+(\[(\d+):(\d+)\]\s+)?(\\?\S+)', words)
                if not match:
                    raise Fail(f'netlist: unparsed declaration: {words[:80]}')
                port = unescape(match.group(4))
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f'{port}[{bit}]')
                else:
                    inputs.add(port)
            continue
        if keyword == 'assign':
            match = re.match(r'assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$', words)
            if not match:
                raise Fail(f'netlist: unparsed assignment: {words[:80]}')
            cells[f'assign {len(cells)}'] = ('assign', {'X': unescape(match.group(1)), 'A': unescape(match.group(2))})
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', words, re.S)
        if not match:
            raise Fail(f'netlist: unparsed statement: {words[:80]}')
        cell_type, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', pins_text):
            pins[pin] = net.strip()
        if not pins and pins_text.strip():
            raise Fail(f'netlist: unparsed pins of {name}')
        cells[name] = (cell_type, pins)
    if not cells:
        raise Fail(f'netlist {path}: no cells')
    return cells, inputs


def net_name(text):
    text = text.strip()
    if text.startswith('{') or not text:
        return None
    return unescape(text)


def read_power(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fail(f'power table {path}: {error}')
    if not lines or lines[0].split('\t')[:2] != ['instance', 'cell'] or 'total_w' not in lines[0]:
        raise Fail(f'power table {path}: no header with instance, cell and total_w')
    column = lines[0].split('\t').index('total_w')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            power[fields[0]] = (fields[1], float(fields[column]))
        except (IndexError, ValueError):
            raise Fail(f'power table {path}: unparsed line {number}: {line[:80]}')
    if not power:
        raise Fail(f'power table {path}: no rows')
    return power


def unit_of(name):
    head = name.split('.')[0]
    if '.' not in name:
        return 'top'
    if re.match(r'u_(bank|coded_buf|msg_buf|ctc_buf)\d*$', head):
        return 'SRAM wrappers'
    return re.sub(r'\[\d+\]', '', head)


def group_of(name):
    name = re.sub(r'\$_\w+$', '', name)
    name = re.sub(r'\[\d+\]$', '', name)
    name = re.sub(r'^(g_lane)\[\d+\]', r'\1[*]', name)
    name = re.sub(r'^u_(bank|coded_buf|msg_buf)\d+\.', r'u_\1*.', name)
    name = re.sub(r'^spare_\w+', 'spare flops', name)
    return name


def trace(cells, inputs, driver, net, seen):
    """walk from a clock net to its port: returns (port, gates on the way, buffers on the way)"""
    gates, buffers = [], []
    while True:
        if net in inputs:
            return net, gates, buffers
        if net in seen:
            raise Fail(f'clock loop at net {net}')
        seen.add(net)
        if net not in driver:
            raise Fail(f'clock net {net} has no driver and is no input port')
        name, pin = driver[net]
        cell_type, pins = cells[name]
        if GATE.match(cell_type):
            gates.append(name)
            net = net_name(pins['CLK'])
        elif BUFFER.match(cell_type) or INVERTER.match(cell_type) or cell_type == 'assign':
            if cell_type != 'assign':
                buffers.append(name)
            net = net_name(pins['A'])
        else:
            raise Fail(f'clock net {net} is driven by {cell_type} {name}, not by a buffer, inverter or clock gate')
        if net is None:
            raise Fail(f'{name}: clock input is not a single net')


def report(netlist, power_tsv, group_count):
    cells, inputs = parse_netlist(netlist)
    if power_tsv is None:
        power = {name: (cell_type, 0.0) for name, (cell_type, _) in cells.items() if cell_type != 'assign'}
    else:
        power = read_power(power_tsv)
    driver = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ('Q', 'Q_N', 'X', 'Y', 'GCLK', 'L_HI', 'L_LO') or (cell_type == 'assign' and pin == 'X'):
                net = net_name(net)
                if net:
                    driver[net] = (name, pin)
    real = {name for name, (cell_type, _) in cells.items() if cell_type != 'assign'}
    missing = sorted(name for name in real if name not in power)
    if missing:
        raise Fail(f'{len(missing)} cells of the netlist are not in the power table, first {missing[0]}')
    extra = sorted(name for name in power if name not in real)
    if extra:
        raise Fail(f'{len(extra)} rows of the power table are not cells of the netlist, first {extra[0]}')

    flops = {name: pins for name, (cell_type, pins) in cells.items() if FLOP.match(cell_type)}
    gate_cells = {name: pins for name, (cell_type, pins) in cells.items() if GATE.match(cell_type)}
    macros = {name: pins for name, (cell_type, pins) in cells.items() if MACRO.match(cell_type)}
    if not flops:
        raise Fail('no flip-flops in the netlist')

    above, below = set(), set()
    flop_info = {}
    for name, pins in flops.items():
        if FLOP_CLOCK not in pins:
            raise Fail(f'flop {name} has no {FLOP_CLOCK} pin')
        port, gates, buffers = trace(cells, inputs, driver, net_name(pins[FLOP_CLOCK]), set())
        flop_info[name] = (port, gates[0] if gates else None)
        if gates:
            below.update(buffers)
        else:
            above.update(buffers)
    for name, pins in gate_cells.items():
        port, gates, buffers = trace(cells, inputs, driver, net_name(pins['CLK']), set())
        above.update(buffers)
    for name, pins in macros.items():
        for pin in MACRO_CLOCKS:
            if pin in pins:
                port, gates, buffers = trace(cells, inputs, driver, net_name(pins[pin]), set())
                (below if gates else above).update(buffers)
    below -= above  # a buffer that feeds both a gate or an ungated sink and gated flops counts as above the gates

    def watts(names):
        return sum(power[name][1] for name in names)

    by_gate = defaultdict(lambda: defaultdict(int))
    for name, (_, gate) in flop_info.items():
        if gate:
            by_gate[gate][group_of(name)] += 1

    gated = [name for name, (_, gate) in flop_info.items() if gate]
    ungated = [name for name, (_, gate) in flop_info.items() if not gate]
    classified = set(flops) | set(gate_cells) | set(macros) | above | below
    other = [name for name in real if name not in classified]
    total = watts(real)
    split = {
        'gated flops': (len(gated), watts(gated)),
        'ungated flops': (len(ungated), watts(ungated)),
        'clock tree above the gates': (len(above), watts(above)),
        'clock tree below the gates': (len(below), watts(below)),
        'clock gates': (len(gate_cells), watts(gate_cells)),
        'SRAMs': (len(macros), watts(macros)),
        'other cells': (len(other), watts(other)),
    }
    units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, set()])
    for name, (port, gate) in flop_info.items():
        entry = units[unit_of(name)]
        if gate:
            entry[0] += 1
            entry[2] += power[name][1]
        else:
            entry[1] += 1
            entry[3] += power[name][1]
            group = groups[group_of(name)]
            group[0] += 1
            group[1] += power[name][1]
            group[2].add(port)
    return {
        'netlist': netlist, 'power': power_tsv, 'total_mw': total * 1e3,
        'flops': len(flops), 'gated': len(gated), 'ungated': len(ungated),
        'gated_share': len(gated) / len(flops),
        'split': {key: {'cells': count, 'mw': value * 1e3} for key, (count, value) in split.items()},
        'units': {unit: {'gated': g, 'ungated': u, 'gated_mw': gp * 1e3, 'ungated_mw': up * 1e3}
                  for unit, (g, u, gp, up) in sorted(units.items())},
        'ungated_groups': [{'group': group, 'flops': count, 'mw': value * 1e3, 'clocks': sorted(ports)}
                           for group, (count, value, ports) in
                           sorted(groups.items(), key=lambda item: -item[1][1])][:group_count],
        'ungated_group_count': len(groups),
        'gates': {gate: dict(sorted(found.items())) for gate, found in sorted(by_gate.items())},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('netlist')
    parser.add_argument('power', nargs='?')
    parser.add_argument('--no-power', action='store_true', help='count flops alone, with no power table')
    parser.add_argument('--groups', type=int, default=40, help='ungated register groups listed, by power')
    parser.add_argument('--json', help='write the figures here too')
    parser.add_argument('--gates', help='write each clock gate with the register groups behind it here')
    args = parser.parse_args()
    if (args.power is None) != args.no_power:
        parser.error('give either a power table or --no-power')
    try:
        result = report(args.netlist, args.power, args.groups)
    except Fail as error:
        print(f'GATING REPORT FAIL: {error}')
        return 1
    print(f"netlist {result['netlist']}")
    print(f"power table {result['power']}")
    print(f"flops {result['flops']}: gated {result['gated']} ({100 * result['gated_share']:.1f}%), "
          f"ungated {result['ungated']}")
    print(f"power of all cells {result['total_mw']:.3f} mW")
    print(f"{'part':30s} {'cells':>7s} {'mW':>8s}")
    for key, value in result['split'].items():
        print(f"{key:30s} {value['cells']:7d} {value['mw']:8.3f}")
    print(f"{'unit':22s} {'gated':>7s} {'ungated':>8s} {'gated mW':>9s} {'ungated mW':>11s}")
    for unit, value in result['units'].items():
        print(f"{unit:22s} {value['gated']:7d} {value['ungated']:8d} {value['gated_mw']:9.3f} {value['ungated_mw']:11.3f}")
    print(f"ungated register groups: {result['ungated_group_count']}, largest by power:")
    for group in result['ungated_groups']:
        print(f"  {group['flops']:5d} {group['mw']:7.3f} mW  {group['group']}  ({','.join(group['clocks'])})")
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(result, handle, indent=1)
    if args.gates:
        with open(args.gates, 'w') as handle:
            for gate, found in result['gates'].items():
                handle.write(f"{gate}\t{sum(found.values())}\t{' '.join(f'{group}:{count}' for group, count in found.items())}\n")
    return 0


if __name__ == '__main__':
    sys.exit(main())
