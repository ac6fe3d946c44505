#!/bin/bash
# Cases of scripts/own_checks_summary.sh: each line gives the result files, the pending rows, the
# exit status and the summary it must print.
set -u
summary=$(dirname "$0")/own_checks_summary.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# case NAME A_RESULT B_RESULT PENDING EXPECTED_EXIT EXPECTED_SUMMARY (a result of "-" leaves no file)
case_() {
  local name=$1 a=$2 b=$3 pending=$4 want_exit=$5 want=$6
  rm -rf "$work/c" && mkdir -p "$work/c"
  [ "$a" != - ] && echo "$a" > "$work/c/a.result"
  [ "$b" != - ] && echo "$b" > "$work/c/b.result"
  printf '%b' "$pending" > "$work/pending"
  got=$("$summary" "$work/c" L "$work/pending" a b); status=$?
  if [ "$got" = "$want" ] && [ $status -eq $want_exit ]; then echo "ok   $name"
  else echo "FAIL $name: exit $status, '$got'"; failures=$((failures + 1)); fi
}

case_ "all pass"            "a: PASS 1" "b: PASS 2" ""                          0 "own checks: all 2 passed"
case_ "one fails"           "a: PASS 1" "b: FAIL 2" ""                          1 "own checks: 1 of 2 passed, failed: b"
case_ "failure listed"      "a: PASS 1" "b: FAIL 2" "own_checks:L:b  why\n"     0 "own checks: 1 of 2 passed, open (signoff/pending): b"
case_ "other level's row"   "a: PASS 1" "b: FAIL 2" "own_checks:M:b  why\n"     1 "own checks: 1 of 2 passed, failed: b"
case_ "row on a pass"       "a: PASS 1" "b: PASS 2" "own_checks:L:a  why\n"     1 "own checks: 2 of 2 passed, failed: a(passes, so its pending row must go)"
case_ "row on no check"     "a: PASS 1" "b: PASS 2" "own_checks:L:zz  why\n"    1 "own checks: 2 of 2 passed, failed: zz(a pending row that names no own check)"
case_ "listed, no result"   "a: PASS 1" -           "own_checks:L:b  why\n"     1 "own checks: 1 of 2 passed, failed: b"
case_ "listed, crashed"     "a: PASS 1" "b: FAIL no result, exit 2 (b.log)" "own_checks:L:b  why\n" 1 "own checks: 1 of 2 passed, failed: b"

[ $failures -eq 0 ] && echo "own checks summary: PASS 8 cases" || { echo "own checks summary: FAIL $failures cases"; exit 1; }
