#!/bin/bash
set -euo pipefail
tech_dir=$1
netlist=$2
stages=$3
work=$4
shift 4
top=${FLOW_TOP:-color_corrector}
defines=()
for define in ${RTL_DEFINES:-}; do defines+=(-D "$define"); done

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=$(tclsh <<TCL
source $tech_dir/libs.tcl
puts [join \$tech_libs(ss)]
TCL
)
lib_flags=()
for lib in $libs; do lib_flags+=(--lib "$lib"); done

# REFERENCE
# scan_out is tied low in the RTL and comes from the chains in the layout, so it leaves both sides.
gatesyn ref --top "$top" "${defines[@]}" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

sed -e "/^module $top\b/,/;/"'{s/\bscan_out\b\s*,\s*//;s/,\s*\bscan_out\b//}' \
    -e 's/^\(\s*\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
    "$netlist" > "$work/in/net.v"
if grep -q 'output \[15:0\] scan_out' "$work/in/net.v"; then
  echo "eqcheck: scan_out is still a port of the netlist copy" >&2
  exit 1
fi

cp -r "$stages" "$work/in/stages"

liberty=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
hints: ['in/stages']
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 1800
YAML

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "eqcheck: exit $status"
exit $status
