#!/usr/bin/env bash
# Run an Icarus image; exit non-zero unless it closes with "N passed, 0 failed"
set -u
out=$(vvp -n "$@" 2>&1)
rc=$?
# vvp reports its own $finish after the bench's closing line
out=$(printf '%s\n' "$out" | grep -v '\$finish called at')
printf '%s\n' "$out"
last=$(printf '%s\n' "$out" | tail -n 1)
if [ $rc -ne 0 ] || ! [[ "$last" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
  exit 1
fi
