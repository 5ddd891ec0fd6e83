#!/usr/bin/env python3
"""Hold every macro clock pin of a layout to the aim of its group in a clock plan.

usage: scripts/arrival_aims.py PLAN LAYOUT_FOLDER [--reference FOLDER] [--pending FILE --name NAME]

PLAN is the flow script that sets macro_clock_offsets (pin patterns and their offsets in ps) and
macro_clock_tolerance. LAYOUT_FOLDER holds clock_arrivals_slow.log from make clock-arrivals. A pin
keeps its aim when its late arrival at the slow corner, less the mean late arrival at the registers
of its clock, is within the tolerance of its offset. A reference folder adds each pin's arrival in
that layout to the lines. A miss that has a row NAME:PIN, with its reason, in the pending file is
printed as a listed miss and does not fail the check.
"""
import argparse
import fnmatch
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('plan')
parser.add_argument('layout')
parser.add_argument('--reference')
parser.add_argument('--pending')
parser.add_argument('--name', default='')
args = parser.parse_args()

plan = pathlib.Path(args.plan).read_text()
match = re.search(r'^set macro_clock_offsets \{\n(.*?)^\}', plan, re.M | re.S)
tolerance = re.search(r'^set macro_clock_tolerance ([0-9.]+)$', plan, re.M)
if not match or not tolerance:
    sys.exit(f'{args.plan} sets no macro_clock_offsets or macro_clock_tolerance')
tolerance = float(tolerance.group(1))
aims = []
for line in match.group(1).splitlines():
    fields = line.split()
    if len(fields) != 2:
        sys.exit(f'{args.plan}: cannot read offset line: {line}')
    aims.append((fields[0], float(fields[1])))


def arrivals(folder):
    path = pathlib.Path(folder) / 'clock_arrivals_slow.log'
    if not path.is_file():
        sys.exit(f'{path} does not exist')
    means = {}
    pins = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        try:
            if line.startswith('registers ') and fields[2] == 'all':
                means[fields[1]] = float(fields[5])
            elif line.startswith('macro '):
                pins[fields[1]] = (fields[3], float(fields[4]))
        except (ValueError, IndexError):
            sys.exit(f'{path}: cannot read: {line}')
    if not pins or not means:
        sys.exit(f'{path} has no macro clock pin or no register mean')
    return means, pins


listed = set()
if args.pending:
    prefix = f'{args.name}:'
    for line in pathlib.Path(args.pending).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].startswith(prefix) and len(fields) > 1:
            listed.add(fields[0][len(prefix):])

means, pins = arrivals(args.layout)
reference = arrivals(args.reference)[1] if args.reference else {}
if reference and sorted(reference) != sorted(pins):
    sys.exit('the macro clock pins of the two layouts differ')

kept = 0
misses = []
for pin, (clock, late) in sorted(pins.items()):
    offsets = [offset for pattern, offset in aims if fnmatch.fnmatchcase(pin, pattern)]
    if not offsets:
        sys.exit(f'{args.plan} gives no aim for {pin}')
    if clock not in means:
        sys.exit(f'no register mean of {clock} in {args.layout}')
    offset = late - means[clock]
    miss = offset - offsets[0]
    if abs(miss) <= tolerance:
        verdict = 'kept'
        kept += 1
    elif pin in listed:
        verdict = 'listed miss'
    else:
        verdict = 'MISS'
        misses.append(pin)
    against = f', {late - reference[pin][1]:+.1f} ps against the reference' if reference else ''
    print(f'arrival aims: {pin} at {late:.1f} ps, offset {offset:+.1f} for an aim of {offsets[0]:+.0f} '
          f'({miss:+.1f}){against}, {verdict}')

print(f'arrival aims: {kept} of {len(pins)} macro clock pins within {tolerance:.0f} ps of their aim, '
      f'{len(misses)} missed and not listed')
sys.exit(1 if misses else 0)
