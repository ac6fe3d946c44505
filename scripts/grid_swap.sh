#!/bin/bash
# Usage: grid_swap.sh DB STAGE SETS WORK STAGES... -- LAYOUT_COMMAND...
# SETS is the M5 strap sets a pair period, with the M9 sets after a slash (30/8), or "own".
set -uo pipefail
db=$1
stage=$2
sets=$3
work=$4
shift 4
stages=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  stages+=("$1")
  shift
done

fail() {
  echo "grid swap: FAIL $*"
  exit 1
}

[ $# -gt 1 ] || fail "no layout command given"
shift
[ -s "$db" ] || fail "no database at $db"
root=${TRACE_ROOT:-.}
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")

# GRID
# The stage's database with its grid taken off and built again by the flow's grid script at the
# given counts, so that the later stages run on the same cells under another grid.
if [ "$sets" = own ]; then
  cp "$db" "$work/$stage.odb" || fail "cannot copy $db"
else
  BUILD_DIR=$work CHECK_DB=$db "$@" "$root/scripts/grid_ripup.tcl" > "$work/ripup.log" 2>&1 || fail "ripup ($work/ripup.log)"
  {
    [ -n "${FLOW_LEVEL_SETTINGS:-}" ] && echo "source $(realpath "$FLOW_LEVEL_SETTINGS")"
    echo "set strap_sets_per_pair ${sets%%/*}"
    [[ $sets == */* ]] && echo "set mesh_sets_per_pair ${sets##*/}"
  } > "$work/settings.tcl"
  FLOW_LEVEL_SETTINGS=$work/settings.tcl BUILD_DIR=$work "$@" "$root/flow/pdn.tcl" > "$work/pdn.log" 2>&1 \
    || fail "grid of $sets sets ($work/pdn.log)"
  mv "$work/pdn.odb" "$work/$stage.odb"
  grep '^pdn:' "$work/pdn.log"
fi

# STAGES
for next in "${stages[@]}"; do
  BUILD_DIR=$work "$@" "$root/flow/$next.tcl" > "$work/$next.log" 2>&1 || fail "$next ($work/$next.log)"
  grep -E 'CTS-0901|^stage (place|grt|route):' "$work/$next.log" | head -3
done
echo "grid swap: $stage of $db under $sets sets, then ${stages[*]}, in $work"
