#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
PORTS = ["bbo", "exe", "ord"]


def fail(message):
    sys.exit(f"transfers: {message}")


def macro_models(design, common):
    import tomllib
    with open(common, "rb") as handle:
        config = tomllib.load(handle)
    models = {macro["name"]: macro.get("model", []) for macro in config.get("macro", [])}
    found = [path for name in design["macros"] for path in models.get(name, [])]
    if len(found) != len(design["macros"]):
        fail(f"models named for {len(found)} of the {len(design['macros'])} macros")
    return found


def simulate(design, models, plusargs, period, log, threads):
    bench = design["bench"]
    stdcells = sorted(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v")) +
                      glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_*.v")))
    if not stdcells:
        fail("no cell models for the clock gates of the RTL")
    includes = [f"-I{path}" for path in design["inc"] + bench["inc"]]
    command = (["tools/simulate.sh", bench["top"]] + includes + models + design["files"] + bench["files"] +
               plusargs.split() + ["+trace", f"+period_ns={period}"])
    environment = dict(os.environ, CELL_MODELS=" ".join(stdcells), THREADS=str(threads))
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        fail(f"the run at {period} ns ended with status {status}, see {log}")


def read_transfers(log):
    lines = open(log).read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the run in {log} did not pass")
    transfers = {port: [] for port in PORTS}
    for line in lines:
        if line.startswith("bench: transfer "):
            match = re.fullmatch(r"bench: transfer (\w+) (\d+) ([0-9a-f]{16})", line)
            if not match or match.group(1) not in transfers:
                fail(f"unread line in {log}: {line}")
            transfers[match.group(1)].append((int(match.group(2)), match.group(3)))
    if not any(transfers.values()):
        fail(f"no transfer in {log}")
    return transfers


# Cycles are compared as gaps from the previous transfer of the port, in the port's own clock.
def compare(first, second):
    same_data = 0
    while same_data < min(len(first), len(second)) and first[same_data][1] == second[same_data][1]:
        same_data += 1
    same_gaps = 0
    while (same_gaps < same_data and
           (same_gaps == 0 or first[same_gaps][0] - first[same_gaps - 1][0] == second[same_gaps][0] - second[same_gaps - 1][0])):
        same_gaps += 1
    return same_data, same_gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--common", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--periods", nargs=2, type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    models = macro_models(design, arguments.common)
    os.makedirs(arguments.work, exist_ok=True)
    runs = []
    for period in arguments.periods:
        log = os.path.join(arguments.work, f"{period}.log")
        simulate(design, models, arguments.run, period, log, arguments.threads)
        runs.append(read_transfers(log))

    equal = True
    first_period, second_period = arguments.periods
    for port in PORTS:
        first, second = runs[0][port], runs[1][port]
        same_data, same_gaps = compare(first, second)
        line = (f"{port}: {len(first)} transfers at {first_period} ns, {len(second)} at {second_period} ns; "
                f"the first {same_data} carry the same words, the first {same_gaps} at the same gaps")
        if same_data < max(len(first), len(second)):
            index = same_data
            here = first[index] if index < len(first) else None
            there = second[index] if index < len(second) else None
            line += f"; transfer {index + 1}: {here} against {there}"
        if same_data != len(first) or len(first) != len(second) or same_gaps != same_data:
            equal = False
        print(line)
    print(f"transfers: {'equal' if equal else 'not equal'} at {first_period} and {second_period} ns")
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
