#!/usr/bin/env python3
"""Sum the sign-off's power of each instance by macro group, for a run record.

usage: scripts/power_groups.py LABEL=power/instances.tsv [LABEL=...]

Each file is the instances.tsv that the sign-off's power check writes. The macros' figures there are
their Liberty power alone; the planned figure of the limits comes on top in power_mw.
"""
import csv
import re
import sys

GROUPS = [
    ('order banks', r'u_order_bank_\d+\\?/u_macro$'),
    ('level banks', r'u_level_bank_\d+\\?/u_macro$'),
    ('class key', r'u_class_key\\?/u_macro$'),
    ('class state', r'u_class_state\\?/u_macro$'),
    ('reference bitmaps', r'u_ref_bitmap_\d+\\?/u_macro$'),
    ('delta FIFOs', r'u_delta_fifo_\d+\\?/u_macro$'),
    ('input FIFO', r'u_in_fifo\\?/u_macro$'),
    ('macro clock gates', r'u_\w+\\?/u_(clock|wclk|rclk)_gate$'),
]

if len(sys.argv) < 2:
    sys.exit(__doc__)
columns = []
for argument in sys.argv[1:]:
    label, _, path = argument.partition('=')
    if not path:
        sys.exit(f'{argument}: give LABEL=FILE')
    sums = {name: 0.0 for name, _ in GROUPS}
    counts = {name: 0 for name, _ in GROUPS}
    rest = 0.0
    rows = 0
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows += 1
            watts = float(row['total_w'])
            for name, pattern in GROUPS:
                if re.match(pattern, row['instance']):
                    sums[name] += watts
                    counts[name] += 1
                    break
            else:
                rest += watts
    if not rows:
        sys.exit(f'{path} has no instance')
    if sum(counts[name] for name, _ in GROUPS[:7]) != 21:
        sys.exit(f'{path}: {sum(counts[name] for name, _ in GROUPS[:7])} macros found, not 21')
    columns.append((label, sums, counts, rest))

print('group'.ljust(22) + ''.join(f'{label:>16}' for label, *_ in columns))
for name, _ in GROUPS:
    print(name.ljust(22) + ''.join(f'{sums[name] * 1e3:>10.3f} mW ({counts[name]})'.rjust(16) for _, sums, counts, _ in columns))
print('other cells'.ljust(22) + ''.join(f'{rest * 1e3:>13.3f} mW' for *_, rest in columns))
print('all, Liberty only'.ljust(22) + ''.join(f'{(sum(sums.values()) + rest) * 1e3:>13.3f} mW' for _, sums, _, rest in columns))
