#!/bin/bash
# One attempt at the grade's starting utilization: the project's floorplan check at 64 entries, 96 entries and the
# 1,000 MHz grade, on a work tree of the current commit with one patch applied
#
#   runs/36_grade_utilization/attempt.sh PATCH WORK [THREADS]
#
# WORK is a new folder (emptied first) that holds the work tree and its build folder. The utilization line of each
# level's check is printed, and the script exits 1 if any level's check fails or cannot run.
set -uo pipefail
patch=$(realpath "$1"); work=$(realpath -m "$2"); threads=${3:-3}
root=$(git rev-parse --show-toplevel)
git -C "$root" worktree remove --force "$work/tree" 2>/dev/null
rm -rf "$work"; mkdir -p "$work/build"
git -C "$root" worktree add -q --detach "$work/tree" HEAD || exit 1
ln -s "$work/build" "$work/tree/build"
cd "$work/tree" && git apply "$patch" || exit 1
status=0
for level in "SIZE=64" "SIZE=96" "SIZE=96 GRADE=1000"; do
  log="$work/floorplan_check_${level// /_}.log"
  make $level THREADS="$threads" floorplan-check > "$log" 2>&1 || status=1
  line=$(grep -E "^floorplan_check: (pass|FAIL) utilization" "$log") || { line="no utilization line in $log"; status=1; }
  echo "$level: $line"
done
exit $status
