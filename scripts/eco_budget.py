#!/usr/bin/env python3
"""Hold the ECO rounds to their instance budget against the database that the first round started from."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^(?P<function>.+?)x(?P<drive>\d+p\d+|p\d+|\d+)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<vt>SL|L|R)$")

# Hold buffers and clock inverters are sized versions of the plain buffer and inverter.
FAMILY = {"HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF", "CKINVDC": "INV"}


def components(path):
    """Name to (master, placement) of every cell but fillers, taps and decaps."""
    cells = {}
    declared = None
    inside = False
    words = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            tokens = line.split()
            if not inside:
                if tokens[:1] == ["COMPONENTS"]:
                    if len(tokens) < 2 or not tokens[1].isdigit():
                        sys.exit(f"{path}: unparsed line: {line.strip()}")
                    declared = int(tokens[1])
                    inside = True
                continue
            if tokens[:2] == ["END", "COMPONENTS"]:
                if words:
                    sys.exit(f"{path}: component without its closing ';': {' '.join(words[:3])}")
                inside = False
                break
            words += tokens
            while ";" in words:
                end = words.index(";")
                component, words = words[:end], words[end + 1:]
                if len(component) < 3 or component[0] != "-":
                    sys.exit(f"{path}: unparsed component: {' '.join(component)}")
                cells[component[1]] = (component[2], placement(component))
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if inside:
        sys.exit(f"{path}: COMPONENTS section without its end")
    if declared != len(cells):
        sys.exit(f"{path}: {declared} components declared, {len(cells)} read")
    return {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell[0])}


def placement(component):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in component:
            at = component.index(status)
            return tuple(component[at + 1:at + 6])
    return ()


def kind(before, after):
    """How a cell's master changed: size, vt or function."""
    old, new = CELL.match(before), CELL.match(after)
    if not old or not new:
        return "function"
    if FAMILY.get(old["function"], old["function"]) != FAMILY.get(new["function"], new["function"]):
        return "function"
    if (old["function"], old["drive"], old["variant"]) == (new["function"], new["drive"], new["variant"]):
        return "vt"
    return "size"


def compare(start, final):
    counts = {"size": 0, "vt": 0, "function": 0, "added": 0, "removed": 0, "moved": 0}
    notes = []
    for name, (master, place) in final.items():
        if name not in start:
            counts["added"] += 1
            continue
        old_master, old_place = start[name]
        if old_master != master:
            change = kind(old_master, master)
            counts[change] += 1
            if change == "function":
                notes.append(f"other function: {name} {old_master} -> {master}")
        elif old_place != place:
            counts["moved"] += 1
            notes.append(f"moved: {name} {master} {' '.join(old_place)} -> {' '.join(place)}")
    removed = [name for name in start if name not in final]
    counts["removed"] = len(removed)
    notes += [f"removed: {name} {start[name][0]}" for name in removed]
    return counts, notes


def slvt(cells):
    standard = [master for master, _ in cells.values() if CELL.match(master)]
    share = sum(1 for master in standard if master.endswith("_SL"))
    return share, 100.0 * share / max(len(standard), 1)


def report(label, counts):
    print(f"{label}: resized {counts['size']}, Vt swapped {counts['vt']}, added {counts['added']}, "
          f"removed {counts['removed']}, other function {counts['function']}, unchanged cells moved {counts['moved']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("rounds", nargs="+", help="DEF after each round, in order")
    parser.add_argument("--changed-pct", type=float, required=True, help="most instances resized or swapped, percent")
    parser.add_argument("--added", type=int, required=True, help="most cells added")
    parser.add_argument("--slvt-pct", type=float, help="most SLVT cells after the last round, percent of the standard cells")
    options = parser.parse_args()

    start = components(options.start)
    print(f"start instances {len(start)}")
    faults = []
    before = start
    for number, path in enumerate(options.rounds, 1):
        after = components(path)
        counts, notes = compare(before, after)
        report(f"round {number}", counts)
        for line in notes[:20]:
            print(f"  {line}")
        if len(notes) > 20:
            print(f"  and {len(notes) - 20} more")
        if counts["removed"]:
            faults.append(f"round {number} removed {counts['removed']} cells")
        if counts["function"]:
            faults.append(f"round {number} gave {counts['function']} cells another function")
        before = after

    counts, _ = compare(start, before)
    report("all rounds", counts)
    changed = counts["size"] + counts["vt"] + counts["function"]
    share = 100.0 * changed / len(start)
    print(f"changed {changed} ({share:.2f}%, at most {options.changed_pct}%)")
    print(f"added {counts['added']} (at most {options.added})")
    if share > options.changed_pct:
        faults.append("resized or swapped over the budget")
    if counts["added"] > options.added:
        faults.append("added cells over the budget")
    if counts["removed"]:
        faults.append(f"{counts['removed']} cells of the start database removed")
    if options.slvt_pct is not None:
        cells, pct = slvt(before)
        print(f"SLVT {cells} ({pct:.1f}%, at most {options.slvt_pct}%)")
        if pct > options.slvt_pct:
            faults.append("SLVT share over its cap")

    for fault in faults:
        print(f"FAIL {fault}")
    print("eco budget: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
