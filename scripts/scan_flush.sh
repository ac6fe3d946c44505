#!/bin/bash
set -uo pipefail
netlist=$1
chains=$2
work=$3
shift 3

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

[ $# -gt 0 ] || fail "no simulator command given"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chains" ] || fail "no chain list at $chains"
mkdir -p "$work" || fail "cannot make $work"

# CHAIN LENGTHS
# The list must hold chains 0 to 15 in order, each with a clock and a positive length.
plusargs=$(awk -F'\t' '
  NR == 1 { if ($1 != "chain" || $3 != "length") bad = "header " $0; next }
  { if ($1 != NR - 2 || $3 !~ /^[0-9]+$/ || $3 < 1 || $2 !~ /^(clk|ring_clk)$/) bad = "line " NR ": " $0
    printf "+length_%d=%d ", $1, $3 }
  END { if (NR != 17) bad = (bad == "" ? "" : bad ", ") NR - 1 " chains listed, 16 expected"
        if (bad != "") { print "BAD " bad; exit 1 } }
' "$chains") || fail "chain list ${plusargs#*BAD }"
lengths=$(awk -F'\t' 'NR > 1 { print $3 }' "$chains" | sort -n)
shortest=$(echo "$lengths" | head -1)
longest=$(echo "$lengths" | tail -1)

# MODELS
platform=$(echo 'source $env(TECH_DIR)/libs.tcl; puts $tech_platform' | tclsh) || fail "no platform in TECH_DIR"
macro=$(echo 'source $env(TECH_DIR)/libs.tcl; puts $tech_macro_master' | tclsh) || fail "no macro in TECH_DIR"
python3 scripts/cell_models.py "$platform" "$work/cells.v" > "$work/models.log" 2>&1 || fail "$(tail -1 "$work/models.log")"

# MACRO ENABLES
# The bench reads every macro's chip and write enable through a module written here from the
# netlist's macro instances: a shift must leave each macro neither read nor written.
awk -v macro="$macro" '
  $1 == macro { name = $2; if (name ~ /^\\/) name = name " "; names[n++] = name }
  END {
    if (n != 16) { print "BAD " n " macros of " macro " in the netlist, 16 expected"; exit 1 }
    print "// Written by scripts/scan_flush.sh from the netlist under test."
    print "module scan_flush_macros (output logic [15:0] chip_enable, output logic [15:0] write_enable);"
    for (i = 0; i < n; i++) {
      printf "  assign chip_enable[%d] = scan_flush_tb.dut.%s.ce_in;\n", i, names[i]
      printf "  assign write_enable[%d] = scan_flush_tb.dut.%s.we_in;\n", i, names[i]
    }
    print "endmodule"
  }' "$netlist" > "$work/macros.sv" || fail "$(grep '^BAD' "$work/macros.sv" | sed 's/^BAD //')"
printf '%s\n' "$work/cells.v" "$platform/verilog/$macro.v" "$netlist" "$work/macros.sv" tb/scan_flush_tb.sv > "$work/files.f"

# SIMULATION
"$@" -D "CC_TOP=${FLOW_TOP:-color_corrector}" -f "$work/files.f" --top scan_flush_tb $plusargs +flush_bits=256 \
  > "$work/scan_flush.log" 2>&1
status=$?
result=$(grep -E '^SCAN FLUSH (PASS|FAIL)' "$work/scan_flush.log" | tail -1)
case "$result" in
  "SCAN FLUSH PASS"*)
    [ $status -eq 0 ] || fail "the simulator exited with $status after a pass ($work/scan_flush.log)"
    echo "scan_flush: PASS 16 of 16 chains flushed with 256 bits, $shortest to $longest flops, 16 macros held off, on $netlist" ;;
  "SCAN FLUSH FAIL"*)
    grep -E '^ERROR' "$work/scan_flush.log" | head -8
    fail "${result#SCAN FLUSH FAIL: } failed on $netlist ($work/scan_flush.log)" ;;
  *)
    tail -5 "$work/scan_flush.log"
    fail "no result from the simulation, exit $status ($work/scan_flush.log)" ;;
esac
