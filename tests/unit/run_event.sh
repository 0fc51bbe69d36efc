#!/bin/bash
# Event path unit tests
set -u
cd "$(dirname "$0")/../.."

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=build/event/unit
primitives="rtl/roc_clock_gate.sv rtl/roc_clock_mux.sv rtl/roc_sync.sv rtl/roc_tmr_copy.sv rtl/roc_tmr_reg.sv
            rtl/roc_flush_handshake.sv rtl/roc_sync_vote.sv"
passed=0
failed=0

# Build and run one bench
run_bench() {
  local top=$1
  shift
  echo "building $top"
  rm -rf "$build/$top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --assert -j 4 -DFUNCTIONAL --Mdir "$build/$top" --top-module "$top" \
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
run_bench event_8b10b_tb rtl/roc_8b10b_encoder.sv rtl/roc_8b10b_decoder.sv
run_bench event_trigger_tb rtl/roc_trigger_decoder.sv rtl/roc_event_queue.sv rtl/roc_command_encoder.sv
run_bench event_builder_tb rtl/roc_event_builder.sv
run_bench event_output_tb rtl/roc_obuf_ram.sv rtl/roc_output_unit.sv rtl/roc_output_drain.sv rtl/roc_output_crossing.sv \
  rtl/roc_lane_encoder.sv rtl/roc_8b10b_encoder.sv rtl/roc_ddr_out.sv \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
run_bench event_output_reset_tb rtl/roc_obuf_ram.sv rtl/roc_output_unit.sv rtl/roc_output_drain.sv \
  rtl/roc_output_crossing.sv rtl/roc_lane_encoder.sv rtl/roc_8b10b_encoder.sv rtl/roc_ddr_out.sv \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/unit/link_encoder_pkg.sv tests/unit/lane_receiver.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
