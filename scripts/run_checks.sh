#!/usr/bin/env bash
# Runs each check of a landing, goes on after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

steps=(
  "model-test"
  "bench-signoff"
  "place"
  "check-floorplan"
  "check-floorplan-fails"
  "stage-check"
  "early"
  "equiv EQUIV_NETLIST=${FLOW_BUILD:-build/concentrator}/synth.v"
)

passed=0
failed=0
failures=()
mkdir -p build/checks
for step in "${steps[@]}"; do
  name=${step%% *}
  log=build/checks/$name.log
  start=$(date +%s)
  if make --no-print-directory $step > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -30 "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
