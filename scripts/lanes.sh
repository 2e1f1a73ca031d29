#!/usr/bin/env bash
# two lists of steps side by side, each through ci.sh in a log folder of its own; the count of both is the
# last line
set -uo pipefail
cd "$(dirname "$0")/.."
logs=${LOG_DIR:-build/ci}
mkdir -p "$logs"

LOG_DIR=$logs/lane_a scripts/ci.sh $1 > "$logs/lane_a.txt" 2>&1 &
first=$!
LOG_DIR=$logs/lane_b scripts/ci.sh $2 > "$logs/lane_b.txt" 2>&1 &
second=$!
wait $first
wait $second

passed=0
failed=0
for lane in lane_a lane_b; do
  echo "== $lane"
  cat "$logs/$lane.txt"
  counts=$(tail -n 1 "$logs/$lane.txt")
  if [[ ! $counts =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "lanes: $lane ended without its count"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
done
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
