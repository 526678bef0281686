#!/usr/bin/env bash
# Run one testbench and judge it by its exit code and its closing line.
#
#   run_test.sh [--expect-fail] SECONDS LOG COMMAND...
#
# A pass needs exit code 0 and a last line "N passed, 0 failed" with N > 0.
# With --expect-fail the run must instead end with a real check failure
# ("N passed, M failed", M > 0) and a non-zero exit code, which shows that
# an injected fault is caught. A time-out, a crash or a missing closing line
# fails either way.
set -u

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: $0 [--expect-fail] SECONDS LOG COMMAND..." >&2
  exit 2
fi
limit=$1
log=$2
shift 2

if [ ! -x "$1" ]; then
  echo "$1: not built"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$(dirname "$log")"
timeout --kill-after=10 "$limit" "$@" > "$log" 2>&1
rc=$?
if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
  echo "$(basename "$1"): timed out after $limit s (log $log)"
  tail -n 5 "$log"
  echo "0 passed, 1 failed"
  exit 1
fi

last=$(tail -n 1 "$log")
if ! [[ "$last" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  echo "$(basename "$1"): no closing line, exit code $rc (log $log)"
  tail -n 10 "$log"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=${BASH_REMATCH[1]}
failed=${BASH_REMATCH[2]}

if [ $expect_fail -eq 1 ]; then
  grep -m 5 "FAIL" "$log"
  if [ "$failed" -gt 0 ] && [ $rc -ne 0 ]; then
    echo "fault caught: $*"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "fault not caught: $* ($last, exit code $rc)"
  echo "0 passed, 1 failed"
  exit 1
fi

grep "FAIL" "$log" | head -n 20
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] && [ $rc -eq 0 ]; then
  echo "$last"
  exit 0
fi
echo "$(basename "$1"): exit code $rc (log $log)"
echo "$last"
exit 1
