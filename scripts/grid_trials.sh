#!/bin/bash
set -uo pipefail
db=$1
spef=$2
work=$3
counts=$4
shift 4

fail() {
  echo "grid trials: FAIL $*"
  exit 1
}

[ $# -gt 0 ] || fail "no layout command given"
[ -s "$db" ] || fail "no database at $db"
[ -s "$spef" ] || fail "no parasitics at $spef"
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")

# BARE LAYOUT
# The routed database with its grid taken off stands in for the floorplan, so that the flow's own
# grid and drop stages rebuild and judge the grid over the routed cells and wires.
BUILD_DIR=$work CHECK_DB=$db "$@" scripts/grid_ripup.tcl > "$work/ripup.log" 2>&1 || fail "ripup ($work/ripup.log)"

for count in $counts; do
  trial=$work/sets_$count
  mkdir -p "$trial"
  cp "$work/floorplan.odb" "$trial/floorplan.odb"
  {
    [ -n "${FLOW_LEVEL_SETTINGS:-}" ] && echo "source $(realpath "$FLOW_LEVEL_SETTINGS")"
    echo "set strap_sets_per_pair $count"
  } > "$trial/settings.tcl"
  FLOW_LEVEL_SETTINGS=$trial/settings.tcl BUILD_DIR=$trial "$@" flow/pdn.tcl > "$trial/pdn.log" 2>&1 \
    || fail "grid of $count sets ($trial/pdn.log)"
  cp "$trial/pdn.odb" "$trial/final.odb"
  TRIAL_SPEF=$(realpath "$spef") FLOW_LEVEL_SETTINGS=$trial/settings.tcl BUILD_DIR=$trial "$@" scripts/grid_trial_drop.tcl \
    > "$trial/ir.log" 2>&1
  drops=$(grep '^ir: ' "$trial/ir.log" | sed -E 's/^ir: (VDD|VSS) worst drop ([0-9.]+) mV, ([0-9.]+)%.*/\1 \2 mV \3%/' | tr '\n' ' ')
  [ -n "$drops" ] || fail "no drop for $count sets ($trial/ir.log)"
  echo "grid trials: $count M5 sets a pair period, $drops"
done
