#!/bin/bash
# Unit tests of the link path: decoder table, receiver slips and channel at prefetch depths 2 and 1
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/link/unit
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
RTL=$ROOT/rtl
mkdir -p "$BUILD"

# Verilator 5.046 loses variable updates across delays in nested loops unless -fno-life is given
VERILATOR="verilator --binary --timing -fno-life -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"
CHANNEL_FILES="$RTL/roc_link_channel.sv $RTL/roc_link.sv $RTL/roc_link_receiver.sv $RTL/roc_8b10b_decoder.sv
  $RTL/roc_link_write.sv $RTL/roc_link_ram.sv $RTL/roc_link_read.sv $RTL/roc_group_select.sv
  $RTL/roc_flush_handshake.sv $RTL/roc_clock_gate.sv $RTL/roc_sync.sv $RTL/roc_sync_vote.sv $RTL/roc_tmr_reg.sv
  $RTL/roc_tmr_copy.sv
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"

passed=0
failed=0

run_test() {
  local name=$1
  shift
  echo "run_link: building $name"
  if ! $VERILATOR --Mdir "$BUILD/$name" -o "$name" "$@" > "$BUILD/$name.build.log" 2>&1; then
    echo "run_link: $name does not build, see $BUILD/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "run_link: running $name"
  "$BUILD/$name/$name" | tee "$BUILD/$name.log" | grep "^link_\|^PASS\|^FAIL"
  if grep -q "^PASS" "$BUILD/$name.log" && ! grep -q "^FAIL" "$BUILD/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run_test decoder --top-module link_8b10b_decoder_tb $ROOT/tests/unit/link_encoder_pkg.sv \
  $ROOT/tests/unit/link_8b10b_decoder_tb.sv $RTL/roc_8b10b_decoder.sv
run_test receiver --top-module link_receiver_tb $ROOT/tests/unit/link_encoder_pkg.sv \
  $ROOT/tests/unit/link_receiver_tb.sv $RTL/roc_link_receiver.sv $RTL/roc_8b10b_decoder.sv $RTL/roc_clock_gate.sv \
  $RTL/roc_tmr_reg.sv $RTL/roc_tmr_copy.sv -v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
run_test flush_handshake --top-module link_flush_handshake_tb $ROOT/tests/unit/link_flush_handshake_tb.sv \
  $RTL/roc_flush_handshake.sv $RTL/roc_sync.sv $RTL/roc_sync_vote.sv $RTL/roc_tmr_copy.sv $RTL/roc_clock_gate.sv -v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
run_test channel_depth2 --top-module link_channel_tb -GPREFETCH_DEPTH=2 $ROOT/tests/unit/link_encoder_pkg.sv \
  $ROOT/tests/unit/link_channel_tb.sv $CHANNEL_FILES
run_test channel_depth1 --top-module link_channel_tb -GPREFETCH_DEPTH=1 $ROOT/tests/unit/link_encoder_pkg.sv \
  $ROOT/tests/unit/link_channel_tb.sv $CHANNEL_FILES

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
