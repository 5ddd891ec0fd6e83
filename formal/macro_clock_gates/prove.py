#!/usr/bin/env python3
"""Prove that a clock-gated macro wrapper of the patch clocks its macro as the frozen wrapper enables it.

usage: formal/macro_clock_gates/prove.py CASE OUT PATCH

CASE is a name in cases.json. The frozen RTL is copied to OUT/rtl and PATCH is applied there, and
the case fails if it does not apply. The frozen wrapper and the patched one (its module renamed
with the suffix _gated) are then laid out beside the harness, the changes of a control are applied,
each of which must match exactly once, and the wrapper's proof is run. A case whose expect is pass
exits 0 only on a proof; a control exits 0 only when the solver finds a trace that fails the
assertion named by must_fail.
"""
import json
import pathlib
import re
import shutil
import subprocess
import sys

harness = pathlib.Path(__file__).resolve().parent
root = harness.parent.parent
name = sys.argv[1]
out = pathlib.Path(sys.argv[2]).resolve()
patch = (root / sys.argv[3]).resolve()
cases = json.loads((harness / 'cases.json').read_text())
if name not in cases:
    sys.exit(f'{name}: no such case in cases.json')
case = cases[name]
wrapper = case['wrapper']

if out.exists():
    shutil.rmtree(out)
(out / 'rtl').mkdir(parents=True)
for source in sorted((root / 'rtl').glob('*.v')):
    shutil.copy(source, out / 'rtl' / source.name)

# patch, applied as the D stepping applies it
if not patch.is_file():
    sys.exit(f'{name}: no patch at {patch}')
applied = subprocess.run(['patch', '-p1', '--forward', '--no-backup-if-mismatch', '-i', str(patch)],
                         cwd=out, stdin=subprocess.DEVNULL, capture_output=True, text=True)
(out / 'patch.log').write_text(applied.stdout + applied.stderr)
rejects = sorted(out.rglob('*.rej'))
if applied.returncode != 0 or rejects:
    sys.exit(f'{name}: the patch does not apply to rtl/ (exit {applied.returncode}); see {out}/patch.log')

# frozen and patched wrappers side by side
for copy in ('frozen', 'gated'):
    (out / copy).mkdir()
shutil.copy(root / 'rtl' / f'{wrapper}.v', out / 'frozen' / f'{wrapper}.v')
text, count = re.subn(rf'^module {wrapper}\b', f'module {wrapper}_gated', (out / 'rtl' / f'{wrapper}.v').read_text(),
                      flags=re.M)
if count != 1:
    sys.exit(f'{name}: rtl/{wrapper}.v of the patch declares module {wrapper} {count} times')
(out / 'gated' / f'{wrapper}.v').write_text(text)
for source in sorted(harness.glob('*.sv')):
    shutil.copy(source, out / source.name)
shutil.copy(harness / f'{wrapper}.sby', out / 'proof.sby')

for change in case.get('changes', []):
    path = out / change['file']
    text = path.read_text()
    count = text.count(change['old'])
    if count != 1:
        sys.exit(f"{name}: the text to change in {change['file']} is found {count} times:\n{change['old']}")
    path.write_text(text.replace(change['old'], change['new']))

log = out / 'sby.log'
with log.open('w') as handle:
    try:
        status = subprocess.run(['sby', '-f', 'proof.sby'], cwd=out, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=900).returncode
    except subprocess.TimeoutExpired:
        status = 'timeout'
lines = log.read_text().splitlines()
done = [line for line in lines if ' DONE (' in line]
verdict = re.search(r'DONE \((\w+)', done[-1]).group(1) if done else 'NONE'
for line in lines:
    if 'summary:' in line or 'Assert failed' in line:
        print(line)

expect = case['expect']
if expect == 'pass' and verdict == 'PASS' and status == 0:
    print(f'{name}: proved, the gated pins rise exactly at the enabled edges and at every edge in shift')
    sys.exit(0)
# only the base case's failures are traces from the initial state
failed = []
trace = None
for line in lines:
    found = re.search(r'counterexample trace \[(\w+)\]', line)
    if found:
        trace = found.group(1)
    elif 'failed assertion' in line and trace == 'basecase':
        failed.append(line)
must_fail = case.get('must_fail')
if expect == 'fail' and verdict == 'FAIL' and must_fail and any(must_fail in line for line in failed):
    print(f'{name}: fails at {must_fail}, as this control must')
    sys.exit(0)
print(f'{name}: expected {expect}, solver ended {verdict} (exit {status}); see {log}')
sys.exit(1)
