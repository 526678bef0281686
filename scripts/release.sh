#!/usr/bin/env bash
# Rebuild the full-size results from the committed tree in a fresh clone
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "usage: release.sh TARGET..." >&2
  exit 2
fi

commit=$(git rev-parse HEAD) || exit 1
dirty=$(git status --porcelain --untracked-files=no)
if [ -n "$dirty" ]; then
  echo "release: the working tree differs from $commit, and only the commit is built:"
  echo "$dirty"
fi

work=build/release/$commit
rm -rf "$work"
mkdir -p "$(dirname "$work")"
git clone -q --no-hardlinks . "$work" || exit 1

# Every target runs, so that one failure does not hide the others. The
# place-and-route seeds run two at a time, one core each.
passed=()
failed=()
for target in "$@"; do
  jobs=1
  [ "$target" = pnr-seeds ] && jobs=2
  echo "release: make $target"
  if make -C "$work" -j"$jobs" "$target" > "$work/$target.log" 2>&1; then
    passed+=("$target")
  else
    failed+=("$target")
    tail -20 "$work/$target.log"
  fi
done

echo "release of $commit in $work"
echo "passed: ${passed[*]:-none}"
echo "failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
