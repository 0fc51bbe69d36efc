#!/bin/bash
# Own checks on bad inputs
cd "$(dirname "$0")/../.."
out=build/own_checks/negative
cases=tests/cases
mkdir -p "$out"
passed=0
failed=0

# Run one check on its bad input and expect it to fail with the given line
expect_failure() {
  local name=$1
  local expected=$2
  shift 2
  echo "own_checks: $name"
  if env "$@" > "$out/$name.log" 2>&1; then
    echo "own_checks: $name passed a bad input, see $out/$name.log"
    failed=$((failed + 1))
  elif ! grep -q "$expected" "$out/$name.log"; then
    echo "own_checks: $name failed without '$expected', see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "own_checks: $name fails as it must: $(grep -m 1 "$expected" "$out/$name.log")"
    passed=$((passed + 1))
  fi
}

openroad="openroad -no_init -threads 4 -exit"

expect_failure reset_x "^FAIL reset_x roc_chip_unreset: " \
  RESET_X_OUT=$out/reset_x scripts/check_reset_x.sh $cases/reset_x/roc_chip_unreset.v

expect_failure gated_flops "^FAIL gated_flops: 25.0% " \
  GATED_DB=$cases/gated_flops/ungated.v $openroad scripts/gated_flops.tcl

expect_failure tmr_spacing "^FAIL tmr_spacing: worst 4.00 um (u_core.u_builder.u_state" \
  SPACING_DB=$cases/tmr_spacing/close_copies.def $openroad scripts/tmr_spacing.tcl

expect_failure tmr_spacing_synchronizers "^FAIL tmr_spacing: worst 4.00 um (u_core.u_queue.u_read_sync" \
  SPACING_DB=$cases/tmr_spacing/close_synchronizers.def $openroad scripts/tmr_spacing.tcl

expect_failure utilization "^FAIL utilization: 6410.97% at RTL freeze" \
  UTILIZATION_DB=$cases/utilization/sparse.def $openroad scripts/utilization.tcl

expect_failure bunch_clock "^FAIL bunch_clock slow: insertion 6" \
  BUNCH_DB=$cases/bunch_clock/slow_tree.v BUNCH_SDC=$cases/bunch_clock/slow_tree.sdc $openroad scripts/bunch_clock.tcl

expect_failure bunch_clock_missing "^FAIL bunch_clock: no database after clock tree synthesis" \
  BUNCH_DB=$out/no_clock_tree.odb $openroad scripts/bunch_clock.tcl

expect_failure signal_layers "^FAIL signal_layers: 1 nets with wires above Metal5" \
  LAYERS_DB=$cases/signal_layers/high_wire.def $openroad scripts/signal_layers.tcl

expect_failure lane_stages "^FAIL lane_stages: problems found: 1;" \
  LANE_DB=$cases/lane_stages/split_select.v $openroad scripts/lane_stages.tcl

# The silent chip fails its first SPI read, before its database is needed
expect_failure power "^FAIL power: the workload run fails on the netlist" \
  POWER_NETLIST=$cases/power/silent_chip.v POWER_DB=$cases/power/silent_chip.v POWER_SPEF= POWER_OUT=$out/power \
  scripts/power_workloads.sh

# The breakdown must add up to the total and name every unit
expect_failure power_breakdown_sum "^FAIL power breakdown: sum_off: class sum 0.4490 mW is 50.11% off" \
  python3 scripts/power_breakdown.py $cases/power/breakdown.tsv sum_off 0.9

grep -v "u_core.u_bist" $cases/power/breakdown.tsv > $out/power_no_bist.tsv
expect_failure power_breakdown_unit "^FAIL power breakdown: no_bist: no cells in memory BIST" \
  python3 scripts/power_breakdown.py $out/power_no_bist.tsv no_bist 0.4370

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
