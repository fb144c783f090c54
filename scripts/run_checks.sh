#!/usr/bin/env bash
# Runs each check of a landing, goes on after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

steps=(
  "model-test"
  "bench-signoff"
  "bench-saturation"
  "bench-broken"
  "bench-load-wins"
  "bench-flag-mutants"
  "gds"
  "fill-report"
  "check-floorplan"
  "check-floorplan-fails"
  "check-edge-feeds"
  "check-edge-feeds-fails"
  "stage-check STAGE_CHECK=8_place"
  "stage-check STAGE_CHECK=12_final"
  "check-clocks"
  "port-budgets"
  "early"
  "equiv DFT_STAGE=12_final"
  "scan DFT_STAGE=12_final"
  "scan-broken DFT_STAGE=12_final"
  "reset"
  "reset-broken"
  "eco-route"
  "equiv DFT_STAGE=eco_route FLOW_BUILD=build/concentrator_eco DFT_BUILD=build/dft_eco"
  "eco-touched"
  "eco-touched-fails"
  "eco-clock-tree"
  "eco-clock-tree-fails"
  "metal-trial"
  "eco-port-budgets"
  "eco-port-budgets-fails"
  "handoff-check"
  "handoff-check-fails"
  "spare-lists"
  "check-release-1.1"
  "flag"
  "check-release-1.2"
  "flag-frozen"
  "grade-bench"
  "grade-reset"
)

passed=0
failed=0
failures=()
mkdir -p build/checks
for step in "${steps[@]}"; do
  name=$(echo "$step" | tr ' =/' '___')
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
