#!/usr/bin/env bash
set -euo pipefail

root=$(pwd)
netlist=$(realpath "$NETLIST")
reference=${REFERENCE:+$(realpath "$REFERENCE")}
stages=${STAGES:+$(realpath "$STAGES")}

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one level down
mkdir -p "$EQUIV_DIR/in"
cd "$(realpath "$EQUIV_DIR")"

libs=()
for lib in $LIB_SLOW $MACRO_LIB; do libs+=(--lib "$lib"); done

quoted() {
  local out="" item
  for item in "$@"; do out+="${out:+, }'$item'"; done
  printf '[%s]' "$out"
}

if [ -n "$reference" ]; then
  # netlist against netlist
  # Both netlists carry the same ports and scan chains, so every register is paired by name, the
  # scan paths are compared too, and no port or constant is set aside. Fillers and taps have no
  # Liberty view and connect nothing, so instances without pins come off both sides.
  physical='/^ *[A-Za-z_][A-Za-z0-9_]* [^ ]+ \(\);$/d'
  sed -E "$physical" "$reference" > in/reference.v
  sed -E "$physical" "$netlist" > in/netlist.v
  cat > job.yaml <<EOF
input_paths: ['in/reference.v', 'in/netlist.v']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(quoted $LIB_SLOW $MACRO_LIB)
registers: paired
clock: $(quoted $CLOCK_PORTS)
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
else
  # reference
  # It equals the reference that synthesis writes, less the ports that the netlist lacks, which
  # synthesis can remove only before it builds the netlist.
  removed=()
  for port in $REMOVED_PORTS; do removed+=(--remove-port "$port"); done
  files=()
  for file in $RTL_FILES; do files+=("$root/$file"); done
  gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" "${removed[@]}" --findings in/findings.txt \
    -o in/reference.v "${files[@]}" > reference.log 2>&1 || { tail -20 reference.log; exit 1; }

  cp "$netlist" in/netlist.v
  rm -rf in/stages
  cp -r "$stages" in/stages

  # job
  # The RTL reads a few arrays past their end, which the reference writes as x (findings of kind x), so
  # an x of the reference may take any value. With two clocks the pulse rule is off, and glitches and
  # the crossings are left to the crossing check.
  constants=""
  for hold in $HOLD; do constants+="${constants:+, }${hold%%=*}: ${hold#*=}"; done
  cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(quoted $LIB_SLOW $MACRO_LIB)
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quoted $CLOCK_PORTS)
control_rule: off
constants: {$constants}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
fi

# only exit 0 is a proof, and 2 can hide a real difference
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Verdict:' run.log || tail -20 run.log
exit $status
