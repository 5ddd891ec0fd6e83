#!/bin/sh
# four-state reset run of the RTL, or of the netlist that NETLIST names: no control output may be
# unknown after reset
set -u
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/checks/reset_known}
mkdir -p "$work"
rm -f "$work"/run.log "$work"/cell_check.* "$work"/cells_*.v
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
netlist=${NETLIST:-}

# summary of a run, which passes only with a passing summary line
summary() {
  grep -E "$2" "$1"
  if [ "$3" -ne 0 ] || ! grep -Eq "$4" "$1"; then
    grep -vE "$2" "$1" | tail -15
    return 1
  fi
}

# RTL
# the clock gates and reset bypass gates are kit cells, the macros have models of their own
if [ -z "$netlist" ]; then
  rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("designs/riser_pre.json"))["files"]))')}
  set -- $rtl
  echo "reset known: RTL, $# files from $(dirname "$1")"
  CELL_MODELS=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v "$platform"/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_*.v) \
    tools/simulate.sh riser_pre_reset_tb models/*.v $rtl scripts/reset_known_tb.sv > "$work/run.log" 2>&1
  summary "$work/run.log" '^(PASS|FAIL|[0-9]+ passed, [0-9]+ failed)' $? '^[1-9][0-9]* passed, 0 failed$'
  exit
fi

# netlist
echo "reset known: $netlist"
if [ ! -r "$netlist" ]; then
  echo "$netlist cannot be read"
  exit 1
fi

# Cell models for each threshold voltage. The kit has simulation models of its RVT cells only, so
# the LVT and SLVT models are the RVT ones renamed, once the Liberty views show the same pins and
# functions in all three flavors. Every cell that the netlist uses is also compared with its
# Liberty function in all four-state input combinations, so that an unknown can be told apart from
# pessimism of a model.
python3 - "$platform" "$netlist" "$work" <<'EOF' || exit 1
import glob
import re
import subprocess
import sys

platform, netlist, work = sys.argv[1:4]
flavors = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

with open(netlist) as handle:
    used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S", handle.read(), re.M))
if not used:
    sys.exit(f"{netlist} holds no kit cells")

# functions and pins of the Liberty views
attributes = ("cell|pin|direction|function|ff|latch|statetable|table|next_state|clocked_on|clear|preset|"
              "clear_preset_var[12]|enable|data_in|state_function|clock_gating_integrated_cell|clock_gate_[a-z]+_pin")
views = {}
for flavor, name in flavors.items():
    files = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{name}_TT_nldm_*.lib*")
        if len(found) != 1:
            sys.exit(f"{len(found)} {group} {name} views at the typical corner")
        files += found
    # continued lines are joined first, because a state table spans several
    text = subprocess.run(
        ["sh", "-c", "zcat -f \"$@\" | sed -e :a -e '/\\\\$/N; s/\\\\\\n//; ta' | grep -E '^\\s*(" + attributes + ")\\s*[(:]'",
         "views"] + files, capture_output=True, text=True, check=True).stdout
    cell = None
    for line in text.splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            views[cell] = []
        elif cell:
            views[cell].append(line.strip())

physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
differing = []
for base, flavor in sorted(used):
    if physical.match(base):
        continue
    cell = f"{base}_ASAP7_75t_{flavor}"
    if cell not in views:
        sys.exit(f"{cell} is in no Liberty view")
    twin = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", line) for line in views[f"{base}_ASAP7_75t_R"]]
    if views[cell] != twin:
        differing.append(cell)
if differing:
    sys.exit(f"pins or functions differ from the RVT twin: {' '.join(differing)}")
print(f"cell models: {len(used)} cell types of {len({base for base, flavor in used})} kinds, "
      f"flavors {' '.join(sorted({flavor for base, flavor in used}))}, LVT and SLVT views equal to RVT")

# models
# The models have no delay, and the clock tree puts flops a few delta cycles apart, so a flop
# could take the value that its neighbour took on the same edge. Every flop and latch therefore
# gets 50 ps from clock to output.
sources = sorted(glob.glob(f"{platform}/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
sources.append(f"{platform}/verilog/stdcell/empty.v")
text = "".join(open(path).read() for path in sources)
storage = r"(?:DFF|SDF|DHL|DLL)\w+"
for flavor in flavors:
    models = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
    wrappers = ["`timescale 1ns/10ps\n"]
    for match in re.finditer(rf"^module\s+({storage})\s*\(([^)]*)\);(.*?)^endmodule", models, re.M | re.S):
        name, body = match.group(1), match.group(3)
        ports = [port.strip() for port in match.group(2).split(",")]
        outputs = [port.strip() for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M) for port in group.split(",")]
        inputs = [port.strip() for group in re.findall(r"^\s*input\s+([^;]+);", body, re.M) for port in group.split(",")]
        connections = ", ".join(f".{port}({port}_now)" if port in outputs else f".{port}({port})" for port in ports)
        wrappers.append(f"module {name} ({', '.join(ports)});\n  output {', '.join(outputs)};\n  input {', '.join(inputs)};\n"
                        + "".join(f"  wire {port}_now;\n  assign #0.05 {port} = {port}_now;\n" for port in outputs)
                        + f"  {name}_undelayed u_cell ({connections});\nendmodule\n")
    models = re.sub(rf"^(module\s+{storage})(\s*\()", r"\1_undelayed\2", models, flags=re.M)
    with open(f"{work}/cells_{flavor}.v", "w") as handle:
        handle.write(models + "\n" + "".join(wrappers))

# four-state comparison of the models with the Liberty functions
def expression(function, pins):
    for index, pin in sorted(enumerate(pins), key=lambda item: -len(item[1])):
        function = re.sub(rf"\b{pin}\b", f"@{index}@", function)
    function = re.sub(r"@(\d+)@", r"bits[\1]", function).replace("*", "&").replace("+", "|").replace("!", "~")
    if re.sub(r"bits\[\d+\]|[&|~^() 01]", "", function):
        sys.exit(f"unparsed function {function}")
    return function

declarations = []
body = []
compared = []
skipped = []
for base in sorted({base for base, flavor in used if not physical.match(base)}):
    cell = f"{base}_ASAP7_75t_R"
    view = views[cell]
    pins = {}
    pin = None
    for line in view:
        match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            pins.setdefault(pin, {})
            continue
        match = re.match(r"(direction|function|clock_gate_\w+_pin)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if match and pin:
            pins[pin][match.group(1)] = match.group(2)
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = {name: pin["function"] for name, pin in pins.items() if pin.get("direction") == "output" and "function" in pin}
    joined = " ".join(view)
    clock = None
    gate = False
    held = []
    # Flops are compared on their data path, with one rising clock edge a vector and any
    # asynchronous clear or preset held inactive.
    state = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", joined)
    if state:
        groups = dict(re.findall(r"\b(next_state|clocked_on|clear|preset)\s*:\s*\"([^\"]*)\"", joined))
        held = [re.fullmatch(r"!\s*(\w+)", groups[kind]) for kind in ("clear", "preset") if kind in groups]
        if not all(held) or not re.fullmatch(r"\w+", groups.get("clocked_on", "")):
            skipped.append(base)
            continue
        held = [match.group(1) for match in held]
        clock = groups["clocked_on"]
        inputs = [name for name in inputs if name != clock and name not in held]
        functions = {}
        for name, function in outputs.items():
            if function not in state.groups():
                sys.exit(f"{cell} output {name} is {function}")
            inverted = "~" if function == state.group(2) else ""
            functions[name] = f"{inverted}({expression(groups['next_state'], inputs)})"
    # clock gates are compared with the clock high, after the enables were taken in with it low
    elif re.search(r"clock_gating_integrated_cell\s*:\s*latch_posedge_precontrol\b", joined):
        roles = {role: name for name, pin in pins.items() for role in ("clock", "enable", "test", "out")
                 if pin.get(f"clock_gate_{role}_pin") == "true"}
        if sorted(roles) != ["clock", "enable", "out", "test"]:
            sys.exit(f"{cell} has clock gate pins {roles}")
        clock = roles["clock"]
        gate = True
        inputs.remove(clock)
        functions = {roles["out"]: expression(f"{roles['enable']} + {roles['test']}", inputs)}
    elif re.search(r"\b(latch|statetable)\s*\(", joined):
        skipped.append(base)
        continue
    else:
        functions = {name: expression(function, inputs) for name, function in outputs.items()}
    if not inputs or not functions:
        continue
    compared.append(base)
    width = len(inputs)
    vector = f"logic [{width - 1}:0]"
    order = " ".join(reversed(inputs))
    declarations.append(f"  {vector} {base}_in;")
    connections = [f".{pin}({base}_in[{index}])" for index, pin in enumerate(inputs)]
    if clock:
        declarations.append(f"  logic {base}_clock;")
        connections.append(f".{clock}({base}_clock)")
    connections += [f".{pin}(1'b1)" for pin in held]
    for name, function in functions.items():
        declarations += [
            f"  wire {base}_{name};",
            f"  function automatic logic {base}_{name}_function({vector} bits);",
            f"    return {function};",
            "  endfunction",
            f"  function automatic logic {base}_{name}_ideal({vector} values);",
            "    bit seen_zero = 0;",
            "    bit seen_one = 0;",
            f"    for (int completion = 0; completion < {2 ** width}; completion++) begin",
            f"      {vector} bits = completion;",
            "      bit agrees = 1;",
            f"      for (int index = 0; index < {width}; index++) begin",
            "        if (values[index] !== 1'bx && values[index] !== bits[index]) agrees = 0;",
            "      end",
            "      if (agrees) begin",
            f"        if ({base}_{name}_function(bits)) seen_one = 1;",
            "        else seen_zero = 1;",
            "      end",
            "    end",
            "    return seen_zero && seen_one ? 1'bx : seen_one;",
            "  endfunction"]
        connections.append(f".{name}({base}_{name})")
    declarations.append(f"  {cell} u_{base} ({', '.join(connections)});")
    body += [f"    for (int code = 0; code < {3 ** width}; code++) begin",
             f"      {vector} values;",
             "      int rest;",
             "      rest = code;",
             f"      for (int index = 0; index < {width}; index++) begin",
             "        values[index] = rest % 3 == 2 ? 1'bx : rest % 3;",
             "        rest /= 3;",
             "      end"]
    if gate:
        body += [f"      {base}_clock = 1'b0;", f"      {base}_in = values;", "      #1;"]
        body += [f"      compare(\"{base} {name} with the clock low, {order}\", $sformatf(\"%b\", values), {base}_{name}, 1'b0);" for name in functions]
        body += [f"      {base}_clock = 1'b1;", "      #1;"]
    elif clock:
        body += [f"      {base}_clock = 1'b0;", f"      {base}_in = values;", "      #1;", f"      {base}_clock = 1'b1;", "      #1;"]
    else:
        body += [f"      {base}_in = values;", "      #1;"]
    body.append("      vectors++;")
    for name in functions:
        body.append(f"      compare(\"{base} {name}, {order}\", $sformatf(\"%b\", values), {base}_{name}, {base}_{name}_ideal(values));")
    body.append("    end")

lines = ["`timescale 1ns/1ps",
         "module cell_check;",
         "  int vectors = 0;",
         "  int pessimistic = 0;",
         "  int wrong = 0;",
         "  task automatic compare(input string name, input string values, input logic model, input logic ideal);",
         "    if (model === ideal) return;",
         "    if (model === 1'bx) begin",
         "      pessimistic++;",
         "      $display(\"pessimistic %s %s: model x, function %b\", name, values, ideal);",
         "    end else begin",
         "      wrong++;",
         "      $display(\"wrong %s %s: model %b, function %b\", name, values, model, ideal);",
         "    end",
         "  endtask"]
lines += declarations
lines += ["  initial begin"] + body
lines += ["    $display(\"%0d vectors, %0d pessimistic, %0d wrong\", vectors, pessimistic, wrong);",
          "    $finish;",
          "  end",
          "endmodule"]
with open(f"{work}/cell_check.sv", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"cell check: {len(compared)} kinds compared" + (f", {len(skipped)} not ({' '.join(skipped)})" if skipped else ""))
EOF

CELL_MODELS="$work/cells_R.v $work/cells_L.v $work/cells_SL.v"
export CELL_MODELS

# A model that disagrees with its function in a known value fails. A pessimistic one is only
# listed, because it can add unknowns but never hide one.
tools/simulate.sh cell_check "$work/cell_check.sv" > "$work/cell_check.log" 2>&1
summary "$work/cell_check.log" '^[0-9]+ vectors' $? '^[1-9][0-9]* vectors, [0-9]+ pessimistic, 0 wrong$' || exit 1
grep -E '^pessimistic' "$work/cell_check.log" | head -20

# reset run
# The scan controls are held low, which is functional mode: scan_en selects the functional data of
# every scan flop and the clock gates' own enables, and scan_mode takes the reset bypass out.
tools/simulate.sh riser_pre_reset_tb models/*.v "$netlist" scripts/reset_known_tb.sv > "$work/run.log" 2>&1
summary "$work/run.log" '^(PASS|FAIL|[0-9]+ passed, [0-9]+ failed)' $? '^[1-9][0-9]* passed, 0 failed$'
