#!/bin/bash
# Control unit tests
set -u
cd "$(dirname "$0")/../.."

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=build/control/unit
primitives="rtl/roc_clock_gate.sv rtl/roc_clock_mux.sv rtl/roc_test_mux.sv rtl/roc_sync.sv rtl/roc_reset_sync.sv rtl/roc_tmr_copy.sv rtl/roc_tmr_reg.sv"
passed=0
failed=0

# Build and run one bench
run_bench() {
  local top=$1
  shift
  echo "building $top"
  rm -rf "$build/$top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --assert -j 4 --Mdir "$build/$top" --top-module "$top" \
      $primitives "$@" "tests/unit/$top.sv" -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
      > "$build/$top.build.log" 2>&1; then
    echo "FAIL $top does not build, see $build/$top.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "running $top"
  "$build/$top/V$top" | tee "$build/$top.log"
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$top.log" | tail -1)
  if [ -z "$line" ] || grep -q '%Error\|Assertion failed' "$build/$top.log"; then
    echo "FAIL $top ended without a result"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

mkdir -p "$build"
run_bench control_registers_tb rtl/roc_clocks_resets.sv rtl/roc_spi_slave.sv rtl/roc_registers.sv rtl/roc_bunch_settings.sv
run_bench control_bist_tb rtl/roc_bist_controller.sv

# Build the core with every RTL file and the kit's SRAM models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
core_files=$(ls rtl/*.sv | grep -v -e roc_chip.sv -e roc_clock_gate.sv -e roc_clock_mux.sv -e roc_test_mux.sv \
  -e roc_sync.sv -e roc_reset_sync.sv -e roc_tmr_copy.sv -e roc_tmr_reg.sv)
sram_models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
run_bench control_core_tb -DFUNCTIONAL $core_files $sram_models

# Drive the core through its ports, with links, trigger line and lanes
harness="tests/unit/link_encoder_pkg.sv tests/unit/lane_receiver.sv tests/unit/core_harness.sv"
run_bench control_bist_reset_tb -DFUNCTIONAL $core_files $sram_models $harness
run_bench control_command_reset_tb -DFUNCTIONAL $core_files $sram_models $harness
run_bench control_bunch_reset_tb -DFUNCTIONAL $core_files $sram_models $harness

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
