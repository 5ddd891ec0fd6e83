#!/bin/sh
# four-state reset run of the RTL: no control output may be unknown after reset
set -u
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/checks/reset_known}
mkdir -p "$work"
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("designs/riser_pre.json"))["files"]))')}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# the clock gates and reset bypass gates are kit cells, the macros have models of their own
CELL_MODELS=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v "$platform"/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_*.v) \
  tools/simulate.sh riser_pre_reset_tb models/*.v $rtl scripts/reset_known_tb.sv > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|[0-9]+ passed, [0-9]+ failed)' "$work/run.log"
# a run that ends before its summary has checked nothing
if [ $status -eq 0 ] && ! grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$work/run.log"; then
  status=1
fi
if [ $status -ne 0 ]; then
  tail -15 "$work/run.log"
fi
exit $status
