#!/usr/bin/env python3
"""Prove a mutant of the RTL equal to the RTL, or show a control to differ.

usage: formal/prove.py CASE OUT

CASE is a folder under formal/ with a mutation.json. The RTL and the harness folder that it
names are laid out twice under OUT, as golden/ and mutant/. The changes are applied to the mutant
copy (changes_both to both copies, for a control), each of which must match exactly once, and the modules listed under rename get the suffix
_mutant there, so that one miter can hold both copies. Lines that a harness copies from the RTL
(copied) must still stand there word for word. The harness's proof.sby is then run in OUT.
A case whose expect is pass exits 0 only on a proof; a control whose expect is fail exits 0 only
when the solver finds a trace in which the copies differ, at the assertion named by must_fail.
"""
import json
import pathlib
import re
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
case_dir = root / 'formal' / sys.argv[1]
out = pathlib.Path(sys.argv[2]).resolve()
case = json.loads((case_dir / 'mutation.json').read_text())
harness = root / 'formal' / case['harness']

if out.exists():
    shutil.rmtree(out)
for copy in ('golden', 'mutant'):
    target = out / copy
    target.mkdir(parents=True)
    for source in sorted((root / 'rtl').glob('*.v')) + sorted(harness.glob('*.sv')):
        shutil.copy(source, target / source.name)


def substitute(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f'{path.name}: the text to change is found {count} times:\n{old}')
    path.write_text(text.replace(old, new))


for check in case.get('copied', []):
    lines = (harness / check['harness_file']).read_text().splitlines()
    rtl_lines = set((root / 'rtl' / check['rtl_file']).read_text().splitlines())
    pattern = re.compile(check['match'])
    picked = set()
    for index, line in enumerate(lines):
        if pattern.search(line):
            picked.update(range(index, min(len(lines), index + 1 + check.get('after', 0))))
    if not picked:
        sys.exit(f"{check['harness_file']}: no line matches {check['match']}")
    for index in sorted(picked):
        line = lines[index]
        for old, new in check.get('replace', []):
            line = line.replace(old, new)
        if line not in rtl_lines:
            sys.exit(f"rtl/{check['rtl_file']} no longer has: {line}")

for copy in ('golden', 'mutant'):
    for change in case.get('changes_both', []):
        substitute(out / copy / change['file'], change['old'], change['new'])

mutant = out / 'mutant'
for change in case.get('changes', []):
    substitute(mutant / change['file'], change['old'], change['new'])
for name in case.get('rename', []):
    pattern = re.compile(rf'^(\s*(?:module\s+)?){name}(\s+(?:#\s*\(|\w+\s*\(|\())', re.M)
    renamed = 0
    for path in mutant.iterdir():
        text, count = pattern.subn(rf'\g<1>{name}_mutant\g<2>', path.read_text())
        if count:
            path.write_text(text)
            renamed += count
    if renamed < 2:
        sys.exit(f'module {name}: {renamed} declarations and instances renamed, expected both')

diff = subprocess.run(['diff', '-r', 'golden', 'mutant'], cwd=out, capture_output=True, text=True)
(out / 'mutation.diff').write_text(diff.stdout)
sby = (harness / 'proof.sby').read_text()
if 'depth' in case:
    sby, count = re.subn(r'^depth \d+$', f"depth {case['depth']}", sby, flags=re.M)
    if count != 1:
        sys.exit('proof.sby: no single depth line to set')
(out / 'proof.sby').write_text(sby)

log = out / 'sby.log'
with log.open('w') as handle:
    status = subprocess.run(['sby', '-f', 'proof.sby'], cwd=out, stdout=handle,
                            stderr=subprocess.STDOUT).returncode
lines = log.read_text().splitlines()
done = [line for line in lines if ' DONE (' in line]
verdict = re.search(r'DONE \((\w+)', done[-1]).group(1) if done else 'NONE'
for line in lines:
    if 'summary:' in line or 'Assert failed' in line:
        print(line)

expect = case.get('expect', 'pass')
if expect == 'pass' and verdict == 'PASS' and status == 0:
    print(f'{sys.argv[1]}: proved, the mutant equals the RTL')
    sys.exit(0)
failed = [line for line in lines if 'failed assertion' in line]
must_fail = case.get('must_fail')
if expect == 'fail' and verdict == 'FAIL' and (not must_fail or any(must_fail in line for line in failed)):
    print(f'{sys.argv[1]}: the copies differ, as this control must')
    sys.exit(0)
print(f'{sys.argv[1]}: expected {expect}, solver ended {verdict} (exit {status}); see {log}')
sys.exit(1)
