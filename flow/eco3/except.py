#!/usr/bin/env python3
"""The except list of [frozen] in signoff/mse_top_eco3.toml, from the cone step's report and removed cells."""

import re
import sys
from pathlib import Path

report, removed = (Path(name).read_text().splitlines() for name in sys.argv[1:3])

# Registers by pattern, one for each bus or synchronizer, then the removed gates by name
added = report[report.index(next(line for line in report if line.startswith('registers added'))) + 1:
               report.index(next(line for line in report if line.startswith('registers removed')))]
registers = [name for name in removed if '$' in name]
gates = [name for name in removed if name and '$' not in name]
patterns = sorted({re.sub(r'(\.meta|\.q)?(\[\d+\])?\$.*', '*', name.strip()) for name in added})
patterns += sorted({re.sub(r'(_d\d|\.meta|\.q)?(\[\d+\])?\$.*', '*', name) for name in registers})

lines = []
line = ''
for item in (f'"{name}"' for name in patterns + gates):
    if len(line) + len(item) + 2 > 104:
        lines.append(line.rstrip())
        line = ''
    line += item + ', '
lines.append(line.rstrip().rstrip(','))
print('except = [' + '\n          '.join(lines) + ']')
