#!/bin/bash
# Memory BIST simulation on a chip netlist
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/ihp-sg13g2/roc_chip/base/6_final.v}
out=${BIST_OUT:-build/own_checks/bist}
mkdir -p "$out"
started=$(date +%s)

if [ ! -r "$netlist" ]; then
  echo "FAIL bist: cannot read the netlist $netlist"
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "FAIL bist: verilator is not installed"
  exit 1
fi

# Build the bench on the netlist unless it is built already. The project's
# flop and latch models come first, so that they replace the kit's. Building
# takes two to three minutes on four threads.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=(
  tests/power/kit_flops.sv
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$netlist"
  tests/bist_netlist/roc_bist_tb.sv
)
if [ -x "$out/obj/roc_bist_tb" ] && sha256sum "${sources[@]}" | cmp -s - "$out/sources.sum"; then
  echo "bist: the bench is already built on $netlist"
else
  echo "bist: building the bench on $netlist"
  rm -f "$out/sources.sum"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
      -j 4 --top-module roc_bist_tb --Mdir "$out/obj" -o roc_bist_tb "${sources[@]}" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL bist: the bench does not build on $netlist"
    exit 1
  fi
  sha256sum "${sources[@]}" > "$out/sources.sum"
fi
echo "bist: bench ready after $(( $(date +%s) - started )) s"

# Run March C- once and read the result over SPI
step=$(date +%s)
timeout 600 "$out/obj/roc_bist_tb" > "$out/bist.log" 2>&1
code=$?
grep "^bist: " "$out/bist.log"
echo "bist: simulated in $(( $(date +%s) - step )) s"
if [ $code -eq 124 ]; then
  echo "FAIL bist: the simulation ran past ten minutes, see $out/bist.log"
  exit 1
fi
if grep -q "%Error" "$out/bist.log"; then
  grep -m 3 "%Error" "$out/bist.log"
  echo "FAIL bist: the simulation stopped with an error, see $out/bist.log"
  exit 1
fi
if ! grep -q "^bist: PASS" "$out/bist.log"; then
  verdict=$(sed -n 's/^bist: FAIL, //p' "$out/bist.log")
  echo "FAIL bist: ${verdict:-no verdict in $out/bist.log} on $netlist"
  exit 1
fi
echo "PASS bist: all 14 SRAMs pass March C- on $netlist, run in $(( $(date +%s) - started )) s"
