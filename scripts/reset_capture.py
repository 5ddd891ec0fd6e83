#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

X = 2
RESET_CYCLES = 4


def fail(message):
    print(f"reset capture: {message}")
    sys.exit(2)


# three-valued logic
def logic_not(a):
    return X if a == X else 1 - a


def logic_and(a, b):
    if a == 0 or b == 0:
        return 0
    return X if X in (a, b) else 1


def logic_or(a, b):
    if a == 1 or b == 1:
        return 1
    return X if X in (a, b) else 0


def logic_xor(a, b):
    return X if X in (a, b) else a ^ b


# liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def factor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def term():
        node = factor()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return logic_not(evaluate(tree[1], values))
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return logic_and(left, right)
    if kind == "or":
        return logic_or(left, right)
    return logic_xor(left, right)


def tree_pins(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_pins(child, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = None
        self.gate = False
        self.latch = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        cell = Cell(match.group(1))
        cell.gate = "clock_gating_integrated_cell" in body
        groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", body))
        for group_index, group in enumerate(groups):
            group_end = groups[group_index + 1].start() if group_index + 1 < len(groups) else len(body)
            group_body = body[group.end():group_end]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", group_body)
            if direction:
                cell.directions[group.group(2)] = direction.group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group_body)
            if function and group.group(1) == "pin":
                try:
                    cell.functions[group.group(2)] = parse_function(function.group(1))
                except (ValueError, IndexError):
                    fail(f"{path}: cannot read the function of {cell.name}/{group.group(2)}")
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
        if flop:
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", flop.group(3)))
            async_pins = set()
            for key in ("clear", "preset"):
                if key in attributes:
                    async_pins |= tree_pins(parse_function(attributes[key]), set())
            cell.flop = {
                "next_tree": parse_function(attributes.get("next_state", "0")),
                "clear": parse_function(attributes.get("clear", "0")),
                "preset": parse_function(attributes.get("preset", "0")),
                "state": (flop.group(1), flop.group(2)),
                "next": tree_pins(parse_function(attributes.get("next_state", "0")), set()),
                "clock": tree_pins(parse_function(attributes.get("clocked_on", "0")), set()),
                "async": async_pins,
            }
        cell.latch = bool(re.search(r"\blatch\s*\(", body)) and not cell.gate
        cells[cell.name] = cell


# gate netlist
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not module:
        fail(f"{path} has no module {top}")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or re.match(r"(input|output|inout|wire|assign)\b", chunk) or chunk.startswith("("):
            if chunk.startswith("assign"):
                fail(f"{path} holds an assign statement, which this check does not read: {chunk[:60]}")
            continue
        match = statement.match(chunk + ";")
        if not match:
            fail(f"{path}: cannot read the statement '{chunk[:80]}'")
        cell_name, instance_name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            else:
                pins[pin] = net
        instances.append((cell_name, instance_name.lstrip("\\"), pins))
    return ports, instances


def base_pin(pin):
    return pin.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description="flops that a reset keeps and whose next state sees its asynchronous assertion")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold-low", nargs="*", default=[], help="inputs held low in functional mode")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    for name in arguments.hold_low:
        if name not in ports:
            fail(f"{arguments.top} has no input {name}")

    # drivers and kinds
    driver = {}
    flops = []
    gates = {}
    combinational = []
    for instance in instances:
        cell_name, name, pins = instance
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"no library describes the cell {cell_name} of {name}")
        if cell.latch:
            fail(f"{name} is a latch ({cell_name}), which this check does not model")
        for pin, net in pins.items():
            direction = cell.directions.get(pin) or cell.directions.get(base_pin(pin))
            if direction is None:
                fail(f"{cell_name} has no pin {pin} ({name})")
            if direction == "output":
                if net in driver:
                    fail(f"the net {net} has two drivers")
                driver[net] = (instance, pin)
        if cell.flop:
            flops.append(instance)
        elif cell.gate:
            gates[pins["GCLK"]] = instance
        elif cell.functions and all(pin in cell.functions for pin, direction in cell.directions.items() if direction == "output"):
            combinational.append(instance)
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = None

    # combinational cells in order of their inputs
    for instance in instances:
        cell = cells[instance[0]]
        for pin, net in instance[2].items():
            if cell.directions.get(pin) == "input" and net not in driver:
                fail(f"the net {net} at {instance[1]} has no driver")
    waiting = {}
    users = {}
    combinational_names = {instance[1] for instance in combinational}
    for instance in combinational:
        cell = cells[instance[0]]
        count = 0
        for pin, net in instance[2].items():
            if cell.directions.get(pin) != "input":
                continue
            source = driver[net]
            if source is not None and source[0][1] in combinational_names:
                count += 1
                users.setdefault(source[0][1], []).append(instance)
        waiting[instance[1]] = count
    order = [instance for instance in combinational if waiting[instance[1]] == 0]
    position = 0
    while position < len(order):
        for user in users.get(order[position][1], []):
            waiting[user[1]] -= 1
            if waiting[user[1]] == 0:
                order.append(user)
        position += 1
    if len(order) != len(combinational):
        fail(f"{len(combinational) - len(order)} combinational cells lie on loops")

    def simulate(fixed):
        values = dict(fixed)
        for instance in order:
            cell = cells[instance[0]]
            pins = instance[2]
            inputs = {pin: values.get(net, X) for pin, net in pins.items() if cell.directions.get(pin) == "input"}
            for pin, tree in cell.functions.items():
                if pin in pins:
                    values[pins[pin]] = evaluate(tree, inputs)
        return values

    def flop_pins(instance):
        cell = cells[instance[0]]
        pins = instance[2]
        data = [pins[pin] for pin in cell.flop["next"] if pin in pins]
        clock = [pins[pin] for pin in cell.flop["clock"] if pin in pins]
        resets = [pins[pin] for pin in cell.flop["async"] if pin in pins]
        outputs = {pin: net for pin, net in pins.items() if cell.directions.get(pin) == "output"}
        return data, clock, resets, outputs

    # the state that the asynchronous pins force, or unknown
    def state_value(instance, values):
        cell = cells[instance[0]]
        inputs = {pin: values.get(net, X) for pin, net in instance[2].items() if cell.directions.get(pin) == "input"}
        clear = evaluate(cell.flop["clear"], inputs)
        preset = evaluate(cell.flop["preset"], inputs)
        state = 0 if clear == 1 and preset == 0 else (1 if preset == 1 and clear == 0 else X)
        variable, inverted = cell.flop["state"]
        outputs = {}
        for pin, tree in cell.functions.items():
            if pin in instance[2]:
                outputs[instance[2][pin]] = evaluate(tree, {variable: state, inverted: logic_not(state)})
        return outputs

    def sources(net, seen=None):
        seen = set() if seen is None else seen
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            origin = driver.get(current)
            if origin is None:
                if current in ports:
                    found.add(current)
                continue
            instance = origin[0]
            cell = cells[instance[0]]
            if instance[1] in combinational_names:
                stack.extend(net for pin, net in instance[2].items() if cell.directions.get(pin) == "input")
        return found

    # functional mode, everything else unknown
    functional = {name: 0 for name in arguments.hold_low}
    functional_values = simulate(functional)

    # synchronizer stages: flops whose asynchronous pins a reset input reaches
    stages = {}
    checked = []
    for instance in flops:
        data, clock, resets, outputs = flop_pins(instance)
        reached = set()
        for net in resets:
            if functional_values.get(net, X) == X:
                reached |= sources(net)
        reached -= set(arguments.hold_low)
        if reached:
            for port in reached:
                stages.setdefault(port, []).append(instance)
        elif any(functional_values.get(net, X) == X for net in resets):
            fail(f"the asynchronous pin of {instance[1]} comes from no input")
        else:
            checked.append(instance)
    if not stages:
        fail("no flop has an asynchronous reset, so there is no synchronizer to check")

    # the clock of a flop through its clock gates
    def clock_chain(net):
        enables = []
        while net in gates:
            gate = gates[net]
            enables.append((gate[2]["ENA"], gate[2].get("SE")))
            net = gate[2]["CLK"]
        if driver.get(net) is not None:
            fail(f"the clock net {net} is driven by {driver[net][0][1]}, which is not a clock gate")
        return enables

    # the outputs of a flop after an edge, from its state before it
    def next_outputs(instance, values, held):
        cell = cells[instance[0]]
        data, clock, resets, outputs = flop_pins(instance)
        gates_on = [logic_or(values.get(enable, X), values.get(test, 0) if test else 0) for enable, test in clock_chain(clock[0])] if clock else []
        inputs = {pin: values.get(net, X) for pin, net in instance[2].items() if cell.directions.get(pin) == "input"}
        variable, inverted = cell.flop["state"]
        loaded = evaluate(cell.flop["next_tree"], inputs)
        if 0 in gates_on:
            state = held
        elif X in gates_on:
            state = loaded if loaded == held else X
        else:
            state = loaded
        return state, {net: evaluate(cell.functions[pin], {variable: state, inverted: logic_not(state)}) for pin, net in outputs.items() if pin in cell.functions}

    # whether a cell output follows one of its inputs, the others at their functional values
    def follows(cell, pins, pin_in, tree):
        inputs = {pin: functional_values.get(net, X) for pin, net in pins.items() if cell.directions.get(pin) == "input"}
        inputs[pin_in] = 0
        low = evaluate(tree, inputs)
        inputs[pin_in] = 1
        high = evaluate(tree, inputs)
        return low == X or high == X or low != high

    # reach of each synchronizer's output, forward through the functional logic
    flagged_total = 0
    for port in sorted(stages):
        reach = set()
        for stage in stages[port]:
            reach.update(flop_pins(stage)[3].values())
        for instance in order:
            cell = cells[instance[0]]
            pins = instance[2]
            reached = [pin for pin in pins if cell.directions.get(pin) == "input" and pins[pin] in reach]
            for pin, tree in cell.functions.items():
                if pin in pins and any(follows(cell, pins, pin_in, tree) for pin_in in reached):
                    reach.add(pins[pin])

        # The reset is held for RESET_CYCLES edges, from unknown flops. A flop that holds a known
        # value at the end is one that the reset clears.
        asserted = dict(functional)
        asserted[port] = 0
        values = simulate(asserted)
        for stage in stages[port]:
            forced = state_value(stage, values)
            if X in forced.values():
                fail(f"{port} low does not set or clear {stage[1]}")
            asserted.update(forced)
        states = {instance[1]: X for instance in checked}
        known = {}
        for edge in range(RESET_CYCLES):
            values = simulate({**asserted, **known})
            known = {}
            for instance in checked:
                states[instance[1]], outputs = next_outputs(instance, values, states[instance[1]])
                known.update({net: value for net, value in outputs.items() if value != X})
        values = simulate({**asserted, **known})

        flagged = []
        for instance in checked:
            data, clock, resets, outputs = flop_pins(instance)
            enables = clock_chain(clock[0]) if clock else []
            cleared = all(values.get(net, X) != X for net in outputs.values())
            cone = data + [enable for enable, test in enables] + [test for enable, test in enables if test]
            if not cleared and any(net in reach for net in cone):
                flagged.append(instance[1])
        names = sorted(re.sub(r"\$_[A-Z0-9_]+_$", "", name) for name in flagged)
        print(f"{port}: {len(stages[port])} synchronizer flops, {len(names)} kept flops see their asynchronous output")
        for name in names:
            print(f"  {name}")
        flagged_total += len(names)

    print(f"reset capture: {len(checked)} flops checked, {flagged_total} flagged")
    sys.exit(1 if flagged_total else 0)


if __name__ == "__main__":
    main()
