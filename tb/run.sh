#!/bin/bash
# Build and run the top-level bench on the RTL
set -e
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
rtl=${BENCH_RTL:-rtl}
mkdir -p "$out"

# Serialize runs that share the output folder
exec 9>"$out.lock"
flock 9

# Generate the vectors of every run
python3 model/roc_model.py --generate tests/cases > "$out/generate.log"

# Build the bench with the kit's cell and SRAM models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
echo "bench: building $rtl in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
  --top-module roc_tb --Mdir "$out/obj" -o roc_tb \
  -Wno-SPECIFYIGN $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$rtl"/*.sv tb/roc_tb_pkg.sv tb/roc_tb_link.sv tb/roc_tb_lanes.sv tb/roc_tb_command.sv tb/roc_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# Run each test once, as the sign-off does
tests=${*:-workload partial idle reset_core reset_bunch reset_spi overflow backpressure link_errors latency spi bist}
passed=0
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  "$out/obj/roc_tb" +test=$test +period_ns=8.3333 > "$out/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$(grep -v '^- \|^\[' "$out/$test.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$out/$test.log"; then
    passed=$((passed + 1))
    printf "bench: %-20s PASS  %5.1f s\n" "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf "bench: %-20s FAIL  %5.1f s  %s\n" "$test" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$out/$test.log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
