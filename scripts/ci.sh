#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci
rm -rf "$results"
mkdir -p "$results"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" > "$results/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of $results/$name.log:"
    tail -n 25 "$results/$name.log"
  fi
}

# Start the sign-off function checks beside the flow
echo "ci: signoff_function started"
signoff run signoff/roc_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 6 \
  > "$results/signoff_function.log" 2>&1 &
function_job=$!

# Unit, upset, crossing and idle gate tests, and negative tests of the project's own checks
step unit_control bash tests/unit/run_control.sh
step unit_event bash tests/unit/run_event.sh
step unit_link bash tests/unit/run_link.sh
step upset bash tests/upset/run.sh
step crossings bash tests/crossings/run.sh
step idle_gates bash tests/idle_gates/run.sh
step own_checks_negative bash tests/own_checks/run.sh

# Bench runs beyond the twelve that the sign-off command takes from design.json
BENCH_OUT=build/bench_more step bench_more bash tb/run.sh trigger_lock bcr_hits bist_event late_hit enable_write bcr_pending \
  bcr_trigger_early reset_bunch_event bcr_wait_orbits bcr_wait_close bcr_backlog bcr_flush_end

# Synthesis through global placement, with the floorplan and scan check
step flow make ci-flow NUM_CORES=4

# Constraints and taps of every mode on the placed database
step signoff_early signoff run signoff/roc_chip.toml --early build/flow/results/ihp-sg13g2/roc_chip/base/3_3_place_gp.odb \
  --out build/signoff/early -j 4

# Collect the function checks
if wait "$function_job"; then
  passed=$((passed + 1))
  echo "ci: signoff_function passed"
else
  failed=$((failed + 1))
  echo "ci: signoff_function FAILED"
fi
tail -n 12 "$results/signoff_function.log"
tail -n 12 "$results/signoff_early.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
