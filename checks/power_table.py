"""Workload power of one revision at each corner, from sign-off's power and ir runs, as a table for the chip.

    python3 checks/power_table.py --run CORNER=RUN_FOLDER [--run ...] --csv FILE [--highest FILE]

Each run folder holds a sign-off run of the power and ir checks at one corner. The SRAM figures are
the sum over the SRAM instances of the run's instance table, and rest on the macros' own Liberty
power data. Rail currents are the power over the corner's supply. --highest gets the corner of the
highest workload power.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

SRAM_PREFIX = 'RM_IHPSG13_'
COLUMNS = ['corner', 'supply_v', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw',
           'sram_internal_mw', 'sram_switching_mw', 'sram_leakage_mw', 'vdd_ma', 'vss_ma',
           'leakage_vdd_ua', 'ir_drop_vdd_pct', 'ir_drop_vss_pct', 'run']


class Fail(Exception):
    pass


def supply_of(corner):
    match = re.search(r'_(\d+)p(\d+)V_', corner)
    if not match:
        raise Fail(f'corner {corner}: no supply voltage in its name')
    return float(f'{match.group(1)}.{match.group(2)}')


def check_of(report, name, folder):
    check = report.get('checks', {}).get(name)
    if not check:
        raise Fail(f'{folder}: no {name} check in report.json')
    if check.get('status') != 'pass':
        raise Fail(f'{folder}: {name} check is {check.get("status")}')
    return check


def figure(check, name, folder):
    try:
        return float(check['figures'][name]['value'])
    except (KeyError, TypeError, ValueError):
        raise Fail(f'{folder}: no figure {name}')


def sram_power(folder):
    path = folder / 'power' / 'instances.tsv'
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Fail(f'{path}: {error}')
    if not lines or lines[0].split('\t')[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w',
                                                 'total_w']:
        raise Fail(f'{path}: unexpected header')
    totals = [0.0, 0.0, 0.0]
    count = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6:
            raise Fail(f'{path}:{number}: unparsed line')
        if not fields[1].startswith(SRAM_PREFIX):
            continue
        try:
            values = [float(value) for value in fields[2:5]]
        except ValueError:
            raise Fail(f'{path}:{number}: unparsed power')
        totals = [total + value * 1e3 for total, value in zip(totals, values)]
        count += 1
    if count == 0:
        raise Fail(f'{path}: no SRAM instance')
    return totals, count


def drop(check, net, folder):
    for item in check.get('items', []):
        if item.get('name') == f'drop/{net}':
            match = re.match(r'([0-9.]+) %', item.get('text', ''))
            if not match:
                raise Fail(f'{folder}: unparsed drop of {net}: {item.get("text")}')
            return float(match.group(1))
    raise Fail(f'{folder}: no drop item for {net}')


def corner_row(corner, folder):
    try:
        report = json.loads((folder / 'report.json').read_text())
    except (OSError, ValueError) as error:
        raise Fail(f'{folder}/report.json: {error}')
    power = check_of(report, 'power', folder)
    total_item = next((item for item in power.get('items', []) if item.get('name') == 'total'), None)
    if not total_item or f'corner {corner}' not in total_item.get('text', ''):
        raise Fail(f'{folder}: the power run is not at corner {corner}: {total_item and total_item.get("text")}')
    ir = check_of(report, 'ir', folder)
    volts = supply_of(corner)
    internal = figure(power, 'internal_power_mw', folder)
    switching = figure(power, 'switching_power_mw', folder)
    leakage = figure(power, 'leakage_power_mw', folder)
    total = figure(power, 'power_mw', folder)
    if abs(internal + switching + leakage - total) > 1e-3 * total:
        raise Fail(f'{folder}: parts {internal + switching + leakage:.4f} mW do not add up to {total:.4f} mW')
    sram, count = sram_power(folder)
    return {
        'corner': corner, 'supply_v': f'{volts:.2f}',
        'internal_mw': f'{internal:.3f}', 'switching_mw': f'{switching:.3f}', 'leakage_mw': f'{leakage:.4f}',
        'total_mw': f'{total:.3f}',
        'sram_internal_mw': f'{sram[0]:.3f}', 'sram_switching_mw': f'{sram[1]:.3f}', 'sram_leakage_mw': f'{sram[2]:.5f}',
        'vdd_ma': f'{total / volts:.3f}', 'vss_ma': f'{total / volts:.3f}',
        'leakage_vdd_ua': f'{leakage / volts * 1e3:.2f}',
        'ir_drop_vdd_pct': f'{drop(ir, "VDD", folder):.3f}', 'ir_drop_vss_pct': f'{drop(ir, "VSS", folder):.3f}',
        'run': str(folder),
    }, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', action='append', required=True, help='CORNER=FOLDER')
    parser.add_argument('--csv', required=True)
    parser.add_argument('--highest')
    args = parser.parse_args()
    try:
        rows = []
        for entry in args.run:
            corner, separator, folder = entry.partition('=')
            if not separator or not corner or not folder:
                raise Fail(f'--run {entry}: expected CORNER=FOLDER')
            row, count = corner_row(corner, Path(folder))
            rows.append(row)
            print(f'{corner}: {row["total_mw"]} mW (internal {row["internal_mw"]}, switching {row["switching_mw"]}, '
                  f'leakage {row["leakage_mw"]}), {row["vdd_ma"]} mA a rail, {count} SRAMs '
                  f'{float(row["sram_internal_mw"]) + float(row["sram_switching_mw"]):.3f} mW')
    except Fail as error:
        print(f'FAIL: {error}')
        return 1
    with open(args.csv, 'w', newline='') as handle:
        handle.write('# generated by checks/power_table.py from sign-off power and ir runs at each corner; '
                     'SRAM figures rest on the macros\' own Liberty power data\n')
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    highest = max(rows, key=lambda row: float(row['total_mw']))
    print(f'highest workload power: {highest["corner"]}, {highest["total_mw"]} mW')
    if args.highest:
        Path(args.highest).write_text(highest['corner'] + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
