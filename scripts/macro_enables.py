#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
WRAPPERS = {
    "sram_256x64": ("fakeram_256x64", [("clk", "ce_in", "clk")]),
    "sram_64x256": ("fakeram7_64x256", [("clk", "ce_in", "clk")]),
    "regfile_64x64": ("fakeregfile_64x64", [("wclk", "wen_in", "wclk"), ("rclk", "ren_in", "rclk")]),
}
GROUPS = [
    ("order banks", r"u_order_bank_\d+$", None),
    ("level banks", r"u_level_bank_\d+$", None),
    ("class key and state", r"u_class_(key|state)$", None),
    ("bitmaps", r"u_ref_bitmap_\d+$", None),
    ("delta FIFO writes", r"u_delta_fifo_\d+$", "wclk"),
    ("delta FIFO reads", r"u_delta_fifo_\d+$", "rclk"),
    ("input FIFO", r"u_in_fifo$", None),
]
ICG_CELLS = ["ICGx4_ASAP7_75t_L", "ICGx5_ASAP7_75t_L", "ICGx6p67DC_ASAP7_75t_L", "ICGx8DC_ASAP7_75t_L"]


def fail(message):
    sys.exit(f"macro enables: {message}")


# liberty reading
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position):
    items = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            items.append((name, value))
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = liberty_group(tokens, position + 1)
                position += 1
                items.append((name, {"args": arguments, "items": body}))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, arguments))
        else:
            fail(f"unparsed Liberty text at '{name} {tokens[position]}'")
    return items, position


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    if tokens[:2] != ["library", "("]:
        fail(f"{path} is not a Liberty library")
    items, _ = liberty_group(tokens, 0)
    return items[0][1]


def attribute(group, name, default=None):
    values = [value for key, value in group["items"] if key == name]
    if not values:
        if default is None:
            fail(f"no {name} in {group['args']}")
        return default
    return values[0]


def subgroups(group, kind, name=None):
    return [value for key, value in group["items"]
            if key == kind and isinstance(value, dict) and (name is None or value["args"][:1] == [name])]


def one(groups, what):
    if len(groups) != 1:
        fail(f"{len(groups)} Liberty groups for {what}")
    return groups[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def units(library):
    time = attribute(library, "time_unit")
    capacitance = attribute(library, "capacitive_load_unit")
    leakage = attribute(library, "leakage_power_unit")
    scale = {"ns": 1e-9, "ps": 1e-12, "ff": 1e-15, "pf": 1e-12, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12, "mw": 1e-3}
    time_match = re.fullmatch(r"1(ns|ps)", time.lower())
    leakage_match = re.fullmatch(r"1(mw|uw|nw|pw)", leakage.lower())
    if not time_match or not leakage_match or capacitance[0] != "1" or capacitance[1].lower() not in scale:
        fail(f"units {time} {capacitance} {leakage} of {library['args'][0]} are not read here")
    # table energy is capacitance times the square of the voltage unit, which is 1 V in both kits' files
    if attribute(library, "voltage_unit") != "1V":
        fail(f"voltage unit of {library['args'][0]} is not 1V")
    return {"time": scale[time_match.group(1)], "capacitance": scale[capacitance[1].lower()],
            "energy": scale[capacitance[1].lower()], "leakage": scale[leakage_match.group(1)],
            "voltage": float(attribute(library, "nom_voltage"))}


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def table_value(library, table, slew, load=None):
    templates = {group["args"][0]: group for group in subgroups(library, "power_lut_template")}
    template = templates.get(table["args"][0])
    values = numbers(attribute(table, "values"))
    if table["args"][0] == "scalar":
        return values[0]
    if template is None:
        fail(f"no template {table['args'][0]}")
    axes = {}
    for number in ("1", "2"):
        variable = attribute(template, f"variable_{number}", "")
        if variable:
            axes[variable] = numbers(attribute(table, f"index_{number}", attribute(template, f"index_{number}", [])))
    points = {"input_transition_time": slew, "total_output_net_capacitance": load}
    names = list(axes)
    if any(points.get(name) is None for name in names):
        fail(f"table variables {names} are not read here")
    if len(names) == 1:
        return interpolate(axes[names[0]], values, points[names[0]])
    rows = [interpolate(axes[names[1]], values[row * len(axes[names[1]]):(row + 1) * len(axes[names[1]])], points[names[1]])
            for row in range(len(axes[names[0]]))]
    return interpolate(axes[names[0]], rows, points[names[0]])


def holds(when, state):
    if not when:
        return True
    expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("+", " or ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if names - set(state):
        fail(f"when '{when}' names pins without a state here")
    return eval(expression, {"__builtins__": {}}, {name: bool(state[name]) for name in names})


def pin_group(cell, name):
    return one(subgroups(cell, "pin", name), f"pin {name} of {cell['args'][0]}")


def internal_energy(library, groups, edge, state, slew, load=None):
    total = 0.0
    for group in groups:
        if holds(attribute(group, "when", ""), state):
            tables = subgroups(group, f"{edge}_power")
            if tables:
                total += table_value(library, one(tables, f"{edge}_power"), slew, load)
    return total


def macro_clock_pins(cell_name, slew_ps):
    path = os.path.join(PLATFORM, "lib/NLDM", f"{cell_name}.lib")
    library = read_liberty(path)
    unit = units(library)
    cell = one(subgroups(library, "cell", cell_name), f"cell {cell_name}")
    slew = slew_ps * 1e-12 / unit["time"]
    pins = {}
    for pin in [group["args"][0] for group in subgroups(cell, "pin")]:
        group = pin_group(cell, pin)
        if attribute(group, "clock", "false") != "true":
            continue
        powers = subgroups(group, "internal_power")
        if not powers:
            fail(f"clock pin {pin} of {cell_name} has no internal power")
        energies = {}
        for edge in ("rise", "fall"):
            energies[edge] = internal_energy(library, powers, edge, {}, slew) * unit["energy"]
            flat = {value for power in powers for table in subgroups(power, f"{edge}_power")
                    for value in numbers(attribute(table, "values"))}
            energies[f"{edge}_flat"] = len(flat) == 1
        energies["capacitance"] = float(attribute(group, "capacitance")) * unit["capacitance"]
        pins[pin] = energies
    leakage = float(attribute(cell, "cell_leakage_power")) * unit["leakage"]
    return pins, leakage, path


def clock_gates(cells, slew_ps, load_ff):
    path = os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib")
    library = read_liberty(path)
    unit = units(library)
    slew = slew_ps * 1e-12 / unit["time"]
    load = load_ff * 1e-15 / unit["capacitance"]
    found = {}
    for name in cells:
        cell = one(subgroups(library, "cell", name), f"cell {name} in {path}")
        roles = {}
        for pin in subgroups(cell, "pin"):
            for role in ("clock", "enable", "test", "out"):
                if attribute(pin, f"clock_gate_{role}_pin", "false") == "true":
                    roles[role] = pin["args"][0]
        if sorted(roles) != ["clock", "enable", "out", "test"]:
            fail(f"{name} has clock gate pins {roles}")
        clock, enable, test, out = roles["clock"], roles["enable"], roles["test"], roles["out"]
        arcs = [power for power in subgroups(pin_group(cell, out), "internal_power")
                if attribute(power, "related_pin", "") == clock]
        clock_powers = subgroups(pin_group(cell, clock), "internal_power")
        enable_powers = subgroups(pin_group(cell, enable), "internal_power")

        # Every condition of the clock pin's own groups names the output low, so they are read
        # with it low. Both edges of every group count, which is the larger reading.
        def cycle(on):
            state = {clock: 0, enable: on, test: 0, out: 0}
            energy = internal_energy(library, clock_powers, "rise", state, slew) + \
                internal_energy(library, clock_powers, "fall", state, slew)
            if on:
                energy += internal_energy(library, arcs, "rise", state, slew, load) + \
                    internal_energy(library, arcs, "fall", state, slew, load)
            return energy * unit["energy"]

        # the enable changes after the rising edge, with the clock high
        high = {clock: 1, enable: 0, test: 0, out: 0}
        toggle = (internal_energy(library, enable_powers, "rise", high, slew) +
                  internal_energy(library, enable_powers, "fall", high, slew)) / 2 * unit["energy"]

        def leakage(on):
            values = []
            for clock_level in (0, 1):
                state = {clock: clock_level, enable: on, test: 0, out: clock_level & on}
                values.append(sum(float(attribute(group, "value")) for group in subgroups(cell, "leakage_power")
                                  if attribute(group, "when", "") and holds(attribute(group, "when"), state)))
            return sum(values) / len(values) * unit["leakage"]

        found[name] = {"enabled": cycle(1), "disabled": cycle(0), "toggle": toggle,
                       "leak_enabled": leakage(1), "leak_disabled": leakage(0),
                       "clock_capacitance": float(attribute(pin_group(cell, clock), "capacitance")) * unit["capacitance"]}
    return found, path, unit["voltage"]


# design and workload
def design_pins(design):
    top_files = [path for path in design["files"] if re.search(rf"^\s*module\s+{design['top']}\b", open(path).read(), re.M)]
    if len(top_files) != 1:
        fail(f"{len(top_files)} files define module {design['top']}")
    text = open(top_files[0]).read()
    pins = []
    for wrapper, instance, connections in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.M | re.S):
        if wrapper not in WRAPPERS:
            continue
        cell, ports = WRAPPERS[wrapper]
        for pin, enable, port in ports:
            match = re.search(rf"\.{port}\s*\(\s*(\w+)\s*\)", connections)
            if not match:
                fail(f"{instance} has no plain connection of {port}")
            pins.append({"macro": instance, "pin": pin, "enable": enable, "clock": match.group(1), "cell": cell})
    if not pins:
        fail(f"no macro wrapper in {top_files[0]}")
    return pins


def signoff_tables(path, seen=None):
    seen = seen or set()
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    tables = [config]
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include not in seen:
            seen.add(include)
            tables += signoff_tables(include, seen)
    return tables


def workload(design, signoff):
    bench = design["bench"]
    power = {}
    macros = {}
    for table in signoff_tables(signoff):
        power.update(table.get("power", {}))
        for macro in table.get("macro", []):
            macros[macro["name"]] = macro.get("model", [])
    for key in ("from_ns", "to_ns"):
        if key in power:
            fail(f"the sign-off's power window sets {key}, which this script does not follow")
    names = {" ".join(plusargs.replace("+", "").split()).replace(" ", ","): plusargs for plusargs in bench["plusargs"]}
    chosen = power.get("workload")
    if chosen:
        runs = [plusargs for name, plusargs in names.items() if name == chosen or plusargs == chosen]
        if not runs:
            fail(f"the sign-off's workload '{chosen}' is not a bench run")
    else:
        runs = [plusargs for name, plusargs in names.items() if "workload" in name] or bench["plusargs"][:1]
    models = [path for name in design["macros"] for path in macros.get(name, [])]
    if len(models) != len(design["macros"]):
        fail(f"models named for {len(models)} of the {len(design['macros'])} macros")
    period = design["clocks"][0]["period_ns"]
    return runs[0].split() + [f"+period_ns={period}"], models


def simulate(design, models, plusargs, monitor, work, threads):
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "workload.log")
    bench = design["bench"]
    stdcells = sorted(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v")) +
                      glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_*.v")))
    if not stdcells:
        fail("no cell models for the clock gates of the RTL")
    includes = [f"-I{path}" for path in design["inc"] + bench["inc"]]
    command = ["tools/simulate.sh", bench["top"]] + includes + models + design["files"] + bench["files"] + [monitor] + plusargs
    environment = dict(os.environ, CELL_MODELS=" ".join(stdcells), THREADS=str(threads))
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        print(open(log).read()[-3000:], file=sys.stderr)
        fail(f"the simulation ended with status {status}, see {log}")
    return log


def read_counts(log, pins):
    lines = open(log).read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the workload run in {log} did not pass")
    windows = [float(line.split()[1]) for line in lines if re.fullmatch(r"MACRO_WINDOW_NS [0-9.]+", line)]
    if len(windows) != 1:
        fail(f"{len(windows)} window lines in {log}")
    counts = {}
    pattern = re.compile(r"MACRO_PIN (\w+) (\w+) rises (\d+) falls (\d+) enabled (\d+) unknown (\d+) toggles (\d+)")
    for line in lines:
        if not line.startswith("MACRO_"):
            continue
        match = pattern.fullmatch(line)
        if match:
            key = (match.group(1), match.group(2))
            if key in counts:
                fail(f"{key[0]} {key[1]} is counted twice")
            counts[key] = dict(zip(("rises", "falls", "enabled", "unknown", "toggles"), map(int, match.groups()[2:])))
        elif not line.startswith("MACRO_WINDOW_NS "):
            fail(f"unparsed monitor line '{line}'")
    expected = {(pin["macro"], pin["pin"]) for pin in pins}
    missing = sorted(expected - set(counts))
    extra = sorted(set(counts) - expected)
    if missing or extra:
        fail("monitor and design differ: " + ", ".join([f"no count for {m} {p}" for m, p in missing] +
                                                        [f"{m} {p} is no macro clock pin of the design" for m, p in extra]))
    for (macro, pin), count in counts.items():
        if count["rises"] == 0 or count["enabled"] + count["unknown"] > count["rises"]:
            fail(f"{macro} {pin}: {count['enabled']} enabled of {count['rises']} edges")
    return counts, windows[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/riser_pre.json")
    parser.add_argument("--signoff", default="signoff/riser_pre.toml")
    parser.add_argument("--monitor", default="tests/power/macro_enables.sv")
    parser.add_argument("--log", help="read the counts from this run's log instead of simulating")
    parser.add_argument("--work", default="build/riser_pre/macro_enables")
    parser.add_argument("--output", default="build/riser_pre/macro_enables.txt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--slew-ps", type=float, default=40.0)
    parser.add_argument("--load-ff", type=float, default=25.0)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    pins = design_pins(design)
    plusargs, models = workload(design, arguments.signoff)
    log = arguments.log or simulate(design, models, plusargs, arguments.monitor, arguments.work, arguments.threads)
    counts, window_ns = read_counts(log, pins)
    window = window_ns * 1e-9

    cells = {}
    leakages = {}
    sources = []
    for pin in pins:
        if pin["cell"] not in cells:
            cells[pin["cell"]], leakages[pin["cell"]], path = macro_clock_pins(pin["cell"], arguments.slew_ps)
            sources.append(path)
        if pin["pin"] not in cells[pin["cell"]]:
            fail(f"{pin['pin']} is no clock pin of {pin['cell']}")
    gates, gate_path, voltage = clock_gates(ICG_CELLS, arguments.slew_ps, arguments.load_ff)

    # per pin
    rows = []
    for pin in pins:
        count = counts[(pin["macro"], pin["pin"])]
        energy = cells[pin["cell"]][pin["pin"]]
        cycle = energy["rise"] + energy["fall"]
        ungated = (count["rises"] * energy["rise"] + count["falls"] * energy["fall"]) / window
        # an edge with an unknown enable is taken as clocked
        clocked = count["enabled"] + count["unknown"]
        gated = clocked * cycle / window
        net = energy["capacitance"] * voltage ** 2 * (count["rises"] - clocked) / window
        costs = {}
        for name, gate in gates.items():
            costs[name] = (clocked * gate["enabled"] + (count["rises"] - clocked) * gate["disabled"] +
                           count["toggles"] * gate["toggle"]) / window + \
                (clocked * gate["leak_enabled"] + (count["rises"] - clocked) * gate["leak_disabled"]) / count["rises"] + \
                gate["clock_capacitance"] * voltage ** 2 * count["rises"] / window
        rows.append(dict(pin, **count, ungated=ungated, gated=gated, net=net, costs=costs,
                         period_ps=window_ns / count["rises"] * 1000))

    lines = [f"written by scripts/macro_enables.py from the monitor {arguments.monitor}"]
    lines.append(f"workload: {' '.join(plusargs)}, {window_ns:.3f} ns from time 0 to the end of the run")
    lines.append(f"counts: {log}")
    lines.append("")
    header = f"{'macro':<16} {'pin':<5} {'clock':<7} {'edges':>6} {'enabled':>8} {'duty %':>7} {'ungated mW':>11} {'gated mW':>9} {'saved mW':>9}"
    lines.append(header)
    lines.append("-" * len(header))
    for row in rows:
        lines.append(f"{row['macro']:<16} {row['pin']:<5} {row['clock']:<7} {row['rises']:>6} {row['enabled']:>8} "
                     f"{100 * row['enabled'] / row['rises']:>7.2f} {1e3 * row['ungated']:>11.3f} {1e3 * row['gated']:>9.3f} "
                     f"{1e3 * (row['ungated'] - row['gated']):>9.3f}")
    unknown = [f"{row['macro']} {row['pin']} {row['unknown']}" for row in rows if row["unknown"]]
    if unknown:
        lines.append(f"edges with an unknown enable, before reset, taken as clocked: {', '.join(unknown)}")
    lines.append("")

    # by group
    primary = ICG_CELLS[0]
    header = f"{'group':<20} {'pins':>4} {'ungated mW':>11} {'gated mW':>9} {'saved mW':>9} {'gates mW':>9} {'net mW':>8}"
    lines.append(f"by group, gates of {primary}")
    lines.append(header)
    lines.append("-" * len(header))
    assigned = set()
    totals = [0, 0.0, 0.0, 0.0]
    for name, macro_pattern, pin_name in GROUPS:
        members = [row for row in rows if re.match(macro_pattern, row["macro"]) and (pin_name is None or row["pin"] == pin_name)]
        for row in members:
            if (row["macro"], row["pin"]) in assigned:
                fail(f"{row['macro']} {row['pin']} is in two groups")
            assigned.add((row["macro"], row["pin"]))
        ungated = sum(row["ungated"] for row in members)
        gated = sum(row["gated"] for row in members)
        cost = sum(row["costs"][primary] for row in members)
        totals = [totals[0] + len(members), totals[1] + ungated, totals[2] + gated, totals[3] + cost]
        lines.append(f"{name:<20} {len(members):>4} {1e3 * ungated:>11.3f} {1e3 * gated:>9.3f} {1e3 * (ungated - gated):>9.3f} "
                     f"{1e3 * cost:>9.4f} {1e3 * (ungated - gated - cost):>8.3f}")
    if len(assigned) != len(rows):
        fail(f"{len(rows) - len(assigned)} pins are in no group")
    lines.append(f"{'all pins':<20} {totals[0]:>4} {1e3 * totals[1]:>11.3f} {1e3 * totals[2]:>9.3f} {1e3 * (totals[1] - totals[2]):>9.3f} "
                 f"{1e3 * totals[3]:>9.4f} {1e3 * (totals[1] - totals[2] - totals[3]):>8.3f}")
    lines.append("")

    # gates
    lines.append(f"clock gates at {arguments.slew_ps:g} ps on the clock pin and {arguments.load_ff:g} fF on the gated clock, "
                 f"typical corner, {voltage:g} V")
    header = f"{'cell':<24} {'enabled fJ':>10} {'disabled fJ':>11} {'toggle fJ':>9} {'leak nW':>8} {'26 gates mW':>11} {'net saving mW':>13}"
    lines.append(header)
    lines.append("-" * len(header))
    saved = totals[1] - totals[2]
    for name, gate in gates.items():
        cost = sum(row["costs"][name] for row in rows)
        lines.append(f"{name:<24} {1e15 * gate['enabled']:>10.3f} {1e15 * gate['disabled']:>11.3f} {1e15 * gate['toggle']:>9.3f} "
                     f"{1e9 * (gate['leak_enabled'] + gate['leak_disabled']) / 2:>8.2f} {1e3 * cost:>11.4f} {1e3 * (saved - cost):>13.3f}")
    lines.append("")

    # recomputation of the A figure
    macros = {row["macro"]: row["cell"] for row in rows}
    leakage = sum(leakages[cell] for cell in macros.values())
    net = sum(row["net"] for row in rows)
    lines.append(f"ungated clock power {1e3 * totals[1]:.3f} mW plus leakage {1e3 * leakage:.3f} mW of "
                 f"{len(macros)} macros: {1e3 * (totals[1] + leakage):.3f} mW")
    lines.append(f"clock net load taken off in disabled cycles (macro clock pin capacitance only, no wire): {1e3 * net:.3f} mW")
    for cell in cells:
        for pin, energy in cells[cell].items():
            lines.append(f"{cell} {pin}: {1e12 * energy['rise']:.3f} pJ rise, {1e12 * energy['fall']:.3f} pJ fall"
                         f"{', the same at every slew' if energy['rise_flat'] and energy['fall_flat'] else ''}, "
                         f"{1e15 * energy['capacitance']:.1f} fF, leakage {1e6 * leakages[cell]:.1f} uW")
    lines.append(f"liberty: {' '.join(sources)} {gate_path}")

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
