#!/bin/bash
# Applies each one-line RTL fault of a table to a copy of rtl/, builds the bench on the copy and requires the named run
# to end in BENCH FAIL. A fault whose line does not hold the old text, a build that fails, and a run that passes or
# gives no verdict each count as a failure. The unchanged RTL must pass every named run first.
# Usage: scripts/bench_faults.sh TABLE WORK [BENCH_DEFINES]
set -uo pipefail
table=$1
work=$2
defines=${3:-}

fail() {
  echo "bench_faults: FAIL $*"
  exit 1
}

[ -s "$table" ] || fail "no fault table at $table"
mkdir -p "$work" || fail "cannot make $work"
seg16=$(printf '%s\n' $defines | grep -c '^CC_SEGMENTS=16$')

rtl_files() {
  local root=$1
  local files="$root/rtl/cc_pkg.sv"
  local file
  for file in $(ls rtl/*.sv | LC_ALL=C sort); do
    case $file in
      rtl/cc_pkg.sv | rtl/*_seg16.sv) ;;
      *) files="$files $root/$file" ;;
    esac
  done
  [ "$seg16" -gt 0 ] && files="$files $root/rtl/color_corrector_seg16.sv"
  echo "$files"
}

verdict() {
  local log=$1
  if grep -q '^BENCH FAIL' "$log"; then
    echo fail
  elif grep -q '^BENCH PASS' "$log" && ! grep -q -e '%Error' -e 'Assertion failed' "$log"; then
    echo pass
  else
    echo none
  fi
}

# FAULTS
rows=()
while IFS= read -r row; do
  case $row in
    '#'* | '') continue ;;
  esac
  [ "$(printf '%s' "$row" | awk -F '\t' '{ print NF }')" -eq 5 ] || fail "row without five tab-separated fields: $row"
  rows+=("$row")
done < "$table"
[ ${#rows[@]} -gt 0 ] || fail "no fault in $table"

# The unchanged RTL must pass each named run, so that a failure comes from the fault.
runs=$(printf '%s\n' "${rows[@]}" | cut -f 3 | LC_ALL=C sort -u | tr '\n' ' ')
make --no-print-directory -f tb/bench.mk bench BENCH_DEFINES="$defines" BENCH_DIR="$work/clean" \
  BENCH_RUNS="$runs" > "$work/clean.log" 2>&1 || fail "the unchanged RTL does not pass $runs($work/clean.log)"

caught=0
failures=()
index=0
for row in "${rows[@]}"; do
  index=$((index + 1))
  IFS=$'\t' read -r file line run old new <<< "$row"
  name="$index: $file:$line in $run"
  copy="$work/fault$index"
  rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy/" || fail "cannot copy rtl/ to $copy"
  held=$(sed -n "${line}p" "$file" | sed 's/^ *//')
  if [ "$held" != "$old" ]; then
    echo "bench_faults: fault $name: line $line does not hold the old text"
    failures+=("$index")
    continue
  fi
  NEW="$new" LINE="$line" awk 'NR == ENVIRON["LINE"] { sub(/[^ ].*$/, ""); $0 = $0 ENVIRON["NEW"] } { print }' \
    "$file" > "$copy/$file"
  if ! make --no-print-directory -f tb/bench.mk bench-build BENCH_DEFINES="$defines" BENCH_DIR="$copy/bench" \
       BENCH_RTL="$(rtl_files "$copy")" > "$copy/build.log" 2>&1; then
    echo "bench_faults: fault $name: the bench does not build ($copy/build.log)"
    failures+=("$index")
    continue
  fi
  make --no-print-directory -f tb/bench.mk bench BENCH_DEFINES="$defines" BENCH_DIR="$copy/bench" \
    BENCH_RTL="$(rtl_files "$copy")" BENCH_RUNS="$run" > "$copy/run.log" 2>&1
  result=$(verdict "$copy/bench/$run.log")
  case $result in
    fail) echo "bench_faults: fault $name: caught, $(grep -c '^ERROR at' "$copy/bench/$run.log") errors"
          caught=$((caught + 1)) ;;
    pass) echo "bench_faults: fault $name: not caught, the run passes"; failures+=("$index") ;;
    *)    echo "bench_faults: fault $name: no verdict ($copy/bench/$run.log)"; failures+=("$index") ;;
  esac
done

if [ ${#failures[@]} -eq 0 ]; then
  echo "bench_faults: PASS $caught of ${#rows[@]} faults caught"
else
  echo "bench_faults: FAIL $caught of ${#rows[@]} faults caught, faults ${failures[*]} not"
  exit 1
fi
