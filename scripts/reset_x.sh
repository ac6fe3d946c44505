#!/bin/bash
set -uo pipefail
netlist=$1
work=$2
shift 2
starts="both core ring"

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

[ $# -gt 0 ] || fail "no simulator command given"
[ -s "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$work" || fail "cannot make $work"

# MODELS
platform=$(echo 'source $env(TECH_DIR)/libs.tcl; puts $tech_platform' | tclsh) || fail "no platform in TECH_DIR"
macro=$(echo 'source $env(TECH_DIR)/libs.tcl; puts $tech_macro_master' | tclsh) || fail "no macro in TECH_DIR"
python3 scripts/cell_models.py "$platform" "$work/cells.v" > "$work/models.log" 2>&1 || fail "$(tail -1 "$work/models.log")"
design_file=${DESIGN_FILE:-design.json}
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") || fail "no RTL list in $design_file"
defines=(-D "CC_TOP=${FLOW_TOP:-color_corrector}")
for define in ${RTL_DEFINES:-}; do defines+=(-D "$define"); done
printf '%s\n' "$work/cells.v" "$platform/verilog/$macro.v" $rtl tb/reset_x_tb.sv > "$work/rtl.f"
printf '%s\n' "$work/cells.v" "$platform/verilog/$macro.v" "$netlist" tb/reset_x_tb.sv > "$work/netlist.f"

# RUNS
passed=0
failures=()
for design in rtl netlist; do
  for start in $starts; do
    log="$work/$design.$start.log"
    "$@" "${defines[@]}" -f "$work/$design.f" --top reset_x_tb +start=$start > "$log" 2>&1
    status=$?
    result=$(grep -E '^RESET X (PASS|FAIL)' "$log" | tail -1)
    if [[ "$result" == "RESET X PASS"* && $status -eq 0 ]]; then
      passed=$((passed + 1))
    else
      failures+=("$design/$start")
      echo "$design, start $start: ${result:-no result, exit $status} ($log)"
      grep -E '^ERROR' "$log" | head -5 | sed 's/^/  /'
    fi
  done
done

total=$((2 * $(echo $starts | wc -w)))
if [ ${#failures[@]} -eq 0 ]; then
  echo "reset_x: PASS $passed of $total runs with every control output known after each reset (RTL and $netlist)"
else
  fail "$passed of $total runs passed, failed ${failures[*]} (RTL and $netlist)"
fi
