#!/usr/bin/env python3
"""Hold an ECO's layout to its instance budget against the database that it started from."""

import argparse
import re
import sys

FILL = re.compile(r"(FILLER|TAPCELL|DECAP)")


def components(path):
    cells = {}
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                cells[words[1]] = words[2]
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if declared != len(cells):
        sys.exit(f"{path}: {declared} components declared, {len(cells)} read")
    return {name: master for name, master in cells.items() if not FILL.match(master)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--changed-pct", type=float, required=True, help="most instances resized or swapped, percent")
    parser.add_argument("--added", type=int, required=True, help="most cells added")
    options = parser.parse_args()

    start = components(options.start)
    final = components(options.final)
    changed = sum(1 for name, master in final.items() if name in start and start[name] != master)
    added = sum(1 for name in final if name not in start)
    removed = sum(1 for name in start if name not in final)
    share = 100.0 * changed / len(start)

    print(f"start instances {len(start)}")
    print(f"resized or swapped {changed} ({share:.2f}%, at most {options.changed_pct}%)")
    print(f"added {added} (at most {options.added})")
    print(f"removed {removed}")
    faults = 0
    if share > options.changed_pct:
        print("FAIL resized or swapped over the budget")
        faults += 1
    if added > options.added:
        print("FAIL added cells over the budget")
        faults += 1
    print("eco budget: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
