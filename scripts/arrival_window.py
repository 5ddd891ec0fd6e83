#!/usr/bin/env python3
"""Hold every macro clock pin of a layout to its arrival in a reference layout.

usage: scripts/arrival_window.py REFERENCE_FOLDER LAYOUT_FOLDER [--pending FILE --name NAME]

Both folders hold the clock arrivals report of each corner (clock_arrivals_slow.log and
clock_arrivals_fast.log, from make clock-arrivals). A pin keeps its arrival when its late arrival at
the slow corner is within 10 ps of the reference's, and its early arrival at the fast corner is no
later than the reference's and at most 10 ps earlier, or, where it is later, the hold slack of the
macro inputs that it captures is not negative at the fast corner. A miss that has a row NAME:PIN,
with its reason, in the pending file is printed as a listed miss and does not fail the check.
"""
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument('reference')
parser.add_argument('layout')
parser.add_argument('--pending')
parser.add_argument('--name', default='')
args = parser.parse_args()


def macro_rows(folder, corner):
    path = pathlib.Path(folder) / f'clock_arrivals_{corner}.log'
    if not path.is_file():
        sys.exit(f'{path} does not exist')
    rows = {}
    for line in path.read_text().splitlines():
        if not line.startswith('macro '):
            continue
        fields = line.split()
        try:
            hold = fields[fields.index('hold') + 1]
            rows[fields[1]] = (float(fields[4]), float(fields[5]), None if hold == 'none' else float(hold))
        except (ValueError, IndexError):
            sys.exit(f'{path}: cannot read: {line}')
    if not rows:
        sys.exit(f'{path} has no macro clock pin')
    return rows


listed = set()
if args.pending:
    for line in pathlib.Path(args.pending).read_text().splitlines():
        key = line.split()[0] if line.split() else ''
        prefix = f'{args.name}:'
        if key.startswith(prefix) and len(line.split()) > 1:
            listed.add(key[len(prefix):])

reference = {corner: macro_rows(args.reference, corner) for corner in ('slow', 'fast')}
layout = {corner: macro_rows(args.layout, corner) for corner in ('slow', 'fast')}
pins = sorted(reference['slow'])
for corner in ('slow', 'fast'):
    if sorted(reference[corner]) != pins or sorted(layout[corner]) != pins:
        sys.exit(f'the macro clock pins of the two layouts differ at the {corner} corner')

kept = 0
misses = []
for pin in pins:
    slow = layout['slow'][pin][0] - reference['slow'][pin][0]
    fast = layout['fast'][pin][1] - reference['fast'][pin][1]
    hold = layout['fast'][pin][2]
    faults = []
    if abs(slow) > 10.0:
        faults.append('slow')
    if fast < -10.0 or (fast > 0.0 and (hold is None or hold < 0.0)):
        faults.append('fast')
    if not faults:
        verdict = 'kept'
        kept += 1
    elif pin in listed:
        verdict = 'listed miss at the ' + ' and '.join(faults) + ' corner'
    else:
        verdict = 'MISS at the ' + ' and '.join(faults) + ' corner'
        misses.append(pin)
    hold_text = 'none' if hold is None else f'{hold:.1f}'
    print(f'arrival window: {pin} slow {slow:+.1f} fast {fast:+.1f} hold {hold_text} ps, {verdict}')

for pin in sorted(listed - set(pins)):
    sys.exit(f'the pending row for {pin} names no macro clock pin')
print(f'arrival window: {len(pins)} pins, {kept} kept, {len(pins) - kept - len(misses)} listed misses, {len(misses)} misses')
sys.exit(1 if misses else 0)
