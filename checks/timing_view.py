#!/usr/bin/env python3
"""Hold chosen arcs of one timing view of the block against flat timing of its layout at the same corner and mode."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNER = re.compile(r'_(\d+)p(\d+)V_(m?)(\d+)C$')
INPUT_CHECKS = ('setup', 'hold')
OUTPUT_CHECKS = ('clock_to_output_late', 'clock_to_output_early')


class CheckError(Exception):
    pass


def strip_comments(text):
    return re.sub(r'/\*.*?\*/', '', text, flags=re.S)


def read_view(path):
    """Library name, nominal voltage and temperature, and the ports of cell dlmap as (name, direction, width)."""
    text = strip_comments(Path(path).read_text())
    library = re.search(r'^\s*library\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)
    if not library:
        raise CheckError(f'{path}: no library group')
    nominal = {}
    for key in ('nom_voltage', 'nom_temperature'):
        found = re.search(rf'^\s*{key}\s*:\s*([-\d.eE+]+)\s*;', text, re.M)
        if not found:
            raise CheckError(f'{path}: no {key}')
        nominal[key] = float(found.group(1))
    widths = {}
    for name, body in re.findall(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.M | re.S):
        bit_from = re.search(r'bit_from\s*:\s*(\d+)', body)
        bit_to = re.search(r'bit_to\s*:\s*(\d+)', body)
        if not bit_from or not bit_to:
            raise CheckError(f'{path}: bus type {name} without bit_from and bit_to')
        widths[name] = (int(bit_from.group(1)), int(bit_to.group(1)))
    cell = re.search(r'^\s*cell\s*\(\s*"?dlmap"?\s*\)\s*\{', text, re.M)
    if not cell:
        raise CheckError(f'{path}: no cell dlmap')
    ports = []
    depth = 0
    for line in text[cell.end():].splitlines():
        if depth == 0:
            opened = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', line)
            if opened:
                kind, name = opened.groups()
                ports.append({'name': name, 'bus': kind == 'bus', 'direction': None, 'type': None})
        elif depth == 1 and ports:
            direction = re.match(r'\s*direction\s*:\s*(\w+)\s*;', line)
            if direction:
                ports[-1]['direction'] = direction.group(1)
            bus_type = re.match(r'\s*bus_type\s*:\s*"?(\w+)"?\s*;', line)
            if bus_type:
                ports[-1]['type'] = bus_type.group(1)
        depth += line.count('{') - line.count('}')
        if depth < 0:
            break
    found = []
    for port in ports:
        if port['direction'] not in ('input', 'output'):
            raise CheckError(f"{path}: port {port['name']} has direction {port['direction']}")
        width = None
        if port['bus']:
            if port['type'] not in widths:
                raise CheckError(f"{path}: bus {port['name']} has no known bus_type")
            width = widths[port['type']]
        found.append((port['name'], port['direction'], width))
    if not found:
        raise CheckError(f'{path}: cell dlmap has no ports')
    return library.group(1), nominal, found


def write_wrapper(ports, path):
    declarations = []
    connections = []
    for name, direction, width in ports:
        bits = f'[{width[0]}:{width[1]}] ' if width else ''
        declarations.append(f'  {direction} {bits}{name};')
        connections.append(f'    .{name}({name})')
    names = ', '.join(name for name, _, _ in ports)
    text = (f'module dlmap_wrapper ({names});\n' + '\n'.join(declarations) + '\n'
            + '  dlmap block (\n' + ',\n'.join(connections) + '\n  );\nendmodule\n')
    Path(path).write_text(text)


def check_corner(library, nominal, corner, mode):
    expected = f'dlmap_{corner}' if mode == 'func' else f'dlmap_{mode}_{corner}'
    problems = []
    if library != expected:
        problems.append(f'library {library}, expected {expected}')
    parts = CORNER.search(corner)
    if not parts:
        raise CheckError(f'corner {corner} does not end in its voltage and temperature')
    volts = float(f'{parts.group(1)}.{parts.group(2)}')
    degrees = float(parts.group(4)) * (-1 if parts.group(3) else 1)
    if abs(nominal['nom_voltage'] - volts) > 1e-6:
        problems.append(f"nominal voltage {nominal['nom_voltage']} V, corner {corner} is at {volts} V")
    if abs(nominal['nom_temperature'] - degrees) > 1e-6:
        problems.append(f"nominal temperature {nominal['nom_temperature']} C, corner {corner} is at {degrees} C")
    return problems


def run_session(arguments, side, tool, name, wrapper):
    work = Path(arguments.work)
    times = work / f'{name}.txt'
    log = work / f'{name}.log'
    environment = dict(os.environ)
    environment.update({
        'DLMAP_SIDE': side,
        'DLMAP_LIBS': ' '.join(arguments.lib),
        'DLMAP_LEFS': ' '.join(arguments.lef),
        'DLMAP_DEF': arguments.def_file,
        'DLMAP_SPEF': arguments.spef,
        'DLMAP_VIEW': arguments.view,
        'DLMAP_WRAPPER': str(wrapper),
        'DLMAP_SDC': arguments.sdc,
        'DLMAP_MODE': arguments.mode,
        'DLMAP_PORTS': ' '.join(f'{port} {clock}' for port, clock in arguments.pairs),
        'DLMAP_TIMES': str(times),
    })
    script = Path(__file__).with_name('timing_view.tcl')
    command = [tool, '-no_splash', '-exit', '-threads', str(arguments.threads), str(script)]
    if times.exists():
        times.unlink()
    with open(log, 'w') as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = ''.join(log.read_text().splitlines(keepends=True)[-10:])
        raise CheckError(f'{name} session exited with {status} (log {log}):\n{tail}')
    return read_times(times)


def read_times(path):
    if not path.exists():
        raise CheckError(f'{path} was not written')
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            raise CheckError(f'{path}:{number}: unparsed line {line!r}')
        port, clock, check, value = words
        values[(port, clock, check)] = None if value == 'none' else float(value)
    return values


def compare(arguments, view, layout, signoff):
    """Rows of view, flat and difference values, and the problems; only the layout tool's flat timing is judged."""
    wanted = []
    rows = []
    problems = []
    worst = {'layout': 0.0, 'signoff': 0.0}
    for port, clock in arguments.pairs:
        found = any((port, clock, 'setup') in values for values in (view, layout, signoff))
        for check in INPUT_CHECKS if found else OUTPUT_CHECKS:
            key = (port, clock, check)
            wanted.append(key)
            row = [port, clock, check, view.get(key), layout.get(key), None, signoff.get(key), None]
            for source, values in (('the view', view), ('flat timing', layout), ("sign-off's timer", signoff)):
                if values.get(key) is None:
                    problems.append(f'{port} {check} against {clock}: no path in {source}')
            if row[3] is not None and row[4] is not None:
                row[5] = (row[3] - row[4]) * 1000.0
                worst['layout'] = max(worst['layout'], abs(row[5]))
                if abs(row[5]) > arguments.tolerance_ps:
                    problems.append(f'{port} {check} against {clock}: view {row[3]:.4f} ns, flat {row[4]:.4f} ns, '
                                    f'{row[5]:+.1f} ps')
            if row[3] is not None and row[6] is not None:
                row[7] = (row[3] - row[6]) * 1000.0
                worst['signoff'] = max(worst['signoff'], abs(row[7]))
            rows.append(row)
    for source, values in (('the view', view), ('flat timing', layout), ("sign-off's timer", signoff)):
        for key in values:
            if key not in wanted:
                problems.append(f'{source} reports {" ".join(key)}, which was not asked for')
    return rows, problems, worst


def format_rows(rows):
    def number(value, digits):
        return '-' if value is None else f'{value:.{digits}f}'
    lines = [f'{"port":<13} {"clock":<9} {"check":<22} {"view":>9} {"flat":>9} {"diff (ps)":>9} '
             f'{"sign-off":>9} {"diff (ps)":>9}']
    for port, clock, check, view, layout, difference, signoff, signoff_difference in rows:
        lines.append(f'{port:<13} {clock:<9} {check:<22} {number(view, 4):>9} {number(layout, 4):>9} '
                     f'{number(difference, 1):>9} {number(signoff, 4):>9} {number(signoff_difference, 1):>9}')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--view', required=True, help='Liberty view of the block')
    parser.add_argument('--corner', required=True)
    parser.add_argument('--mode', required=True, choices=('func', 'shift'))
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the layout')
    parser.add_argument('--spef', required=True, help="parasitics of the view's corner")
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True, help="Liberty of the corner's cells and SRAMs")
    parser.add_argument('--sdc', required=True, help='constraints that the view was written from')
    parser.add_argument('--port', action='append', required=True, metavar='PORT:CLOCK')
    parser.add_argument('--tolerance-ps', type=float, required=True)
    parser.add_argument('--work', required=True, help='folder for the wrapper, the sessions and their logs')
    parser.add_argument('--layout-timer', required=True, help='the layout tool, which wrote the view')
    parser.add_argument('--openroad', default=os.environ.get('OPENROAD', 'openroad'), help="sign-off's timer")
    parser.add_argument('--sta', default=os.environ.get('STA', 'sta'), help='OpenSTA, which times the view')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    name = Path(arguments.view).name
    try:
        arguments.pairs = []
        for pair in arguments.port:
            if pair.count(':') != 1:
                raise CheckError(f'--port {pair}: expected PORT:CLOCK')
            arguments.pairs.append(tuple(pair.split(':')))
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        library, nominal, ports = read_view(arguments.view)
        problems = check_corner(library, nominal, arguments.corner, arguments.mode)
        wrapper = work / 'wrapper.v'
        write_wrapper(ports, wrapper)
        # the view has no layout, which OpenROAD can't link without, so OpenSTA itself times it
        view = run_session(arguments, 'view', arguments.sta, 'view', wrapper)
        layout = run_session(arguments, 'flat', arguments.layout_timer, 'flat', wrapper)
        signoff = run_session(arguments, 'flat', arguments.openroad, 'flat_signoff', wrapper)
        rows, arc_problems, worst = compare(arguments, view, layout, signoff)
        problems += arc_problems
        text = (f'{name} ({library}) against flat timing, {arguments.mode} mode, corner {arguments.corner}, '
                'times in ns\n\n' + format_rows(rows)
                + f"\nworst difference {worst['layout']:.1f} ps, tolerance {arguments.tolerance_ps:.1f} ps\n"
                + f"worst difference from sign-off's timer {worst['signoff']:.1f} ps\n")
        text += ''.join(f'problem: {problem}\n' for problem in problems)
        passed = not problems
        text += f'timing view {name}: {"PASS" if passed else "FAIL"}\n'
    except CheckError as error:
        text = f'error: {error}\ntiming view {name}: FAIL\n'
        passed = False
    except Exception as error:
        text = f'error: {type(error).__name__}: {error}\ntiming view {name}: FAIL (the check did not run)\n'
        passed = False
    sys.stdout.write(text)
    Path(arguments.report).write_text(text)
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
