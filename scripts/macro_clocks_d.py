#!/usr/bin/env python3
"""Check that the D stepping clocks each macro pin only with the pin's access enable high.

usage: scripts/macro_clocks_d.py --design designs/riser_pre_d.json --rtl DIR --monitor FILE
                                 --work DIR [--test latency] [--threads 4]

The patched RTL in DIR runs one bench test in the simulator with the monitor bound to the three
macro models, and so does a control copy in which the test enable of u_ref_bitmap_1's clock gate is
tied high, so that its macro is clocked on every edge. The check passes only when the bench passes
on both copies, the monitor reports all 26 macro clock pins, no pin of the patched RTL rises with its
enable low, and in the control the pins of u_ref_bitmap_1 alone do.
"""
import argparse
import glob
import json
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

import macro_enables

SUMMARY = re.compile(r"^MACRO CLOCK riser_pre_tb\.dut\.(\S+)\.u_macro\.\S+ (\S+) rises (\d+) enabled (\d+) failures (\d+)$")
CONTROL_MACRO = "u_ref_bitmap_1"
PINS = 26


def fail(message):
    print(f"macro-clocks-d: FAIL {message}")
    sys.exit(1)


def simulate(name, files, design, monitor, test, work, threads):
    """One bench run of the given RTL files with the monitor, by the runner of make macro-enables."""
    run_design = dict(design, files=files)
    run_work = os.path.join(work, name)
    try:
        log = macro_enables.simulate(run_design, sorted(glob.glob("models/*.v")), [f"+test={test}"], monitor,
                                     run_work, threads)
    except SystemExit as stop:
        fail(f"{name}: {stop}")
    return name, 0, log


def judge(name, status, log, control):
    lines = open(log, errors="replace").read().splitlines()
    if status != 0:
        fail(f"{name}: the simulation ended with status {status}, see {log}")
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any(l.startswith("BENCH FAIL") for l in bench_lines):
        fail(f"{name}: the bench did not pass, see {log}")
    pins = {}
    for line in lines:
        if line.startswith("MACRO CLOCK ") and not line.startswith("MACRO CLOCK FAIL"):
            match = SUMMARY.match(line)
            if not match:
                fail(f"{name}: unparsed line: {line}")
            macro, pin, rises, enabled, failures = match.groups()
            pins[(macro, pin)] = (int(rises), int(enabled), int(failures))
    if len(pins) != PINS:
        fail(f"{name}: the monitor reported {len(pins)} macro clock pins, not {PINS}")
    late = {key: value for key, value in pins.items() if value[2] > 0}
    rises = sum(value[0] for value in pins.values())
    enabled = sum(value[1] for value in pins.values())
    print(f"macro-clocks-d: {name}: bench passes; {len(pins)} pins, {rises} rises, {enabled} with the enable high, "
          f"{len(late)} pins rising with the enable low")
    for (macro, pin), (r, e, f) in sorted(late.items()):
        print(f"macro-clocks-d: {name}: {macro} {pin} rose {f} times with its enable low, of {r}")
    if control:
        if set(macro for macro, _ in late) != {CONTROL_MACRO}:
            fail(f"{name}: expected only {CONTROL_MACRO} to rise with its enable low")
    elif late:
        fail(f"{name}: {len(late)} pins rose with their enable low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", default="latency")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    if os.path.exists(arguments.work):
        shutil.rmtree(arguments.work)
    control_rtl = os.path.join(arguments.work, "control_rtl")
    shutil.copytree(arguments.rtl, control_rtl)

    # the control: the test enable of u_ref_bitmap_1's gate tied high, as mutant 20 of the D draw
    top = os.path.join(control_rtl, "riser_pre.v")
    text = open(top).read()
    instance = re.search(r"sram_64x256 u_ref_bitmap_1 \((.*?)\);", text, re.S)
    if not instance or instance.group(1).count(".test_enable (scan_en)") != 1:
        fail("riser_pre.v of the patched RTL has no u_ref_bitmap_1 with .test_enable (scan_en)")
    changed = instance.group(0).replace(".test_enable (scan_en)", ".test_enable (1'b1)")
    open(top, "w").write(text.replace(instance.group(0), changed))

    names = [os.path.basename(path) for path in design["files"]]
    gated_files = [os.path.join(arguments.rtl, name) for name in names]
    control_files = [os.path.join(control_rtl, name) for name in names]
    for path in gated_files:
        if not os.path.exists(path):
            fail(f"no {path}: make rtl-d first")
    with ThreadPoolExecutor(2) as pool:
        runs = [pool.submit(simulate, "gated", gated_files, design, arguments.monitor, arguments.test,
                            arguments.work, arguments.threads),
                pool.submit(simulate, "control", control_files, design, arguments.monitor, arguments.test,
                            arguments.work, arguments.threads)]
        results = [run.result() for run in runs]
    judge(*results[0], control=False)
    judge(*results[1], control=True)
    print("macro-clocks-d: PASS")


if __name__ == "__main__":
    main()
