#!/bin/bash
# Sums up the own checks of one level from their result files.
# Usage: own_checks_summary.sh CHECKS_DIR LEVEL PENDING_FILE CHECK...
# A check passes when its result file starts with "CHECK: PASS". A check that ran and failed on
# its figures, with a row "own_checks:LEVEL:CHECK  reason" in PENDING_FILE, counts as open; one
# that left no result or crashed fails all the same. A row whose check passes, or
# that names no own check, fails, as the sign-off command treats its own pending rows. Writes
# CHECKS_DIR/own_checks.txt, prints its last line and exits 1 if anything failed.
set -u
checks_dir=$1 level=$2 pending=$3
shift 3
rows=$(sed -n "s/^own_checks:$level:\([a-z_]*\)[[:space:]].*/\1/p" "$pending" 2>/dev/null)
passed=0 failed="" open=""
for check in "$@"; do
  listed=no
  for row in $rows; do [ "$row" = "$check" ] && listed=yes; done
  if grep -q "^$check: PASS" "$checks_dir/$check.result" 2>/dev/null; then
    passed=$((passed + 1))
    [ $listed = yes ] && failed="$failed $check(passes, so its pending row must go)"
  elif [ $listed = yes ] && grep -q "^$check: FAIL " "$checks_dir/$check.result" 2>/dev/null \
    && ! grep -qE "^$check: FAIL (no result|exit)" "$checks_dir/$check.result"; then open="$open $check"
  else failed="$failed $check"; fi
done
for row in $rows; do
  case " $* " in *" $row "*) ;; *) failed="$failed $row(a pending row that names no own check)";; esac
done
if [ -z "$failed$open" ]; then summary="own checks: all $passed passed"
elif [ -z "$failed" ]; then summary="own checks: $passed of $# passed, open (signoff/pending):$open"
else summary="own checks: $passed of $# passed, failed:$failed${open:+, open (signoff/pending):$open}"; fi
{ cat "$checks_dir"/*.result 2>/dev/null; echo "$summary"; } > "$checks_dir/own_checks.txt"
echo "$summary"
[ -z "$failed" ]
