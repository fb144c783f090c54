#!/usr/bin/env bash
# Runs each check of a landing, goes on after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

# The bench steps read the RTL alone and the layout steps the layout folders, so the two lists run side
# by side, each in its own order.
bench_steps=(
  "model-test"
  "bench-signoff"
  "bench-saturation"
  "bench-broken"
  "bench-load-wins"
  "bench-flag-mutants"
  "bench-faults"
  "grade-bench"
  "grade-reset"
)

layout_steps=(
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
  "eco-port-budgets"
  "eco-port-budgets-fails"
  "handoff-check"
  "handoff-check-fails"
  "spare-lists"
)

# Each step prints one line, and the tail of its log when it fails.
run_steps() {
  local step name log start
  for step in "$@"; do
    name=$(echo "$step" | tr ' =/' '___')
    log=build/checks/$name.log
    start=$(date +%s)
    if make --no-print-directory $step > "$log" 2>&1; then
      echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
      echo "FAIL $name ($(( $(date +%s) - start )) s)"
      tail -30 "$log" | sed 's/^/    /'
    fi
  done
}

mkdir -p build/checks
run_steps "${bench_steps[@]}" > build/checks/bench.results &
bench=$!
run_steps "${layout_steps[@]}" | tee build/checks/layout.results
wait "$bench"
cat build/checks/bench.results

passed=$(cat build/checks/bench.results build/checks/layout.results | grep -c '^PASS')
failed=$(cat build/checks/bench.results build/checks/layout.results | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq $(( ${#bench_steps[@]} + ${#layout_steps[@]} )) ]
