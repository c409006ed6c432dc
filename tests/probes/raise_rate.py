"""Copy of a workload activity file with one port's toggle rate raised, for the net check's bad-input run.

    python3 tests/probes/raise_rate.py ACTIVITY PORT FACTOR OUT
"""
import re
import sys

source, port, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
pattern = re.compile(r'^(set "::so::activity\(' + re.escape(port) + r'\)" \{)(\S+)( .*)$')
raised = 0
with open(source) as handle, open(target, 'w') as out:
    for line in handle:
        match = pattern.match(line)
        if match:
            line = f'{match.group(1)}{float(match.group(2)) * factor:g}{match.group(3)}\n'
            raised += 1
            print('raised', line.strip())
        out.write(line)
if raised != 1:
    sys.exit(f'{port}: {raised} lines in {source}')
