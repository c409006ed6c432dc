"""Copy of a sign-off current file with one wire segment raised, for the grid check's bad-input run.

    python3 tests/probes/raise_segment.py GRID_JSON LAYER FACTOR RUN_IR_FOLDER OUT_FOLDER

The segment is the worst one of LAYER in the grid check's JSON; the other net's file is copied as it is.
"""
import csv
import json
import shutil
import sys
from pathlib import Path

report, layer, factor, source, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), Path(sys.argv[4]), Path(sys.argv[5])
worst = json.load(open(report))['worst'][layer][0]
target.mkdir(parents=True, exist_ok=True)
raised = None
for path in sorted(source.glob('*.current.csv')):
    net = path.name.split('.')[0]
    if net != worst['net']:
        shutil.copy(path, target / path.name)
        continue
    with open(path) as handle, open(target / path.name, 'w', newline='') as out:
        writer = csv.writer(out, lineterminator='\n')
        for number, row in enumerate(csv.reader(handle), start=1):
            if (raised is None and number > 1 and row[0] == layer and row[3] == layer
                    and abs((float(row[1]) + float(row[4])) / 2 - worst['x']) < 0.001
                    and abs((float(row[2]) + float(row[5])) / 2 - worst['y']) < 0.001):
                row[6] = f'{float(row[6]) * factor:.4e}'
                raised = f'{path.name}:{number} {",".join(row)}'
            writer.writerow(row)
if raised is None:
    sys.exit(f'no {layer} segment of {worst["net"]} at ({worst["x"]}, {worst["y"]})')
print('raised', raised)
