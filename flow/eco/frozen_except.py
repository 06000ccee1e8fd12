#!/usr/bin/env python3
"""Write the cells that an ECO removed as the except list of its sign-off configuration."""

import re
import sys

report, config = sys.argv[1], sys.argv[2]
removed = []
added_flops = []
with open(report) as stream:
    for line in stream:
        fields = line.split()
        if fields[0] == 'removed':
            removed.append(fields[1])
        elif fields[0] == 'added' and fields[2].startswith('SDF'):
            added_flops.append(fields[1])
        elif fields[0] not in ('added', 'changed'):
            sys.exit(f'{report}: unparsed line: {line.strip()}')
names = sorted(removed) + sorted(added_flops)
names = [name.replace('\\', '') for name in names]
lines = ['except = [']
for index in range(0, len(names), 6):
    lines.append('  ' + ', '.join(f'"{name}"' for name in names[index:index + 6]) + ',')
lines.append(']')
text = open(config).read()
begin = '# Except list, written by flow/eco/frozen_except.py from the ECO cell report\n'
end = '# End of the except list\n'
if begin not in text or end not in text:
    sys.exit(f'{config}: no except list markers')
head, rest = text.split(begin)
_, tail = rest.split(end)
open(config, 'w').write(head + begin + '\n'.join(lines) + '\n' + end + tail)
print(f'frozen except: {len(removed)} removed cells and {len(added_flops)} added flops written to {config}')
