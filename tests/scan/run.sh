#!/bin/bash
# Scan shift simulation on a chip netlist
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/ihp-sg13g2/roc_chip/base/6_final.v}
out=${SCAN_OUT:-build/own_checks/scan}
mkdir -p "$out"
started=$(date +%s)

if [ ! -r "$netlist" ]; then
  echo "FAIL scan: cannot read the netlist $netlist"
  exit 1
fi
for tool in openroad verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL scan: $tool is not installed"
    exit 1
  fi
done

# Trace the chains from the scan_in pads through the flops' SCD pins
echo "scan: tracing the chains of $netlist"
rm -f "$out/chains.args"
SCAN_NETLIST=$netlist SCAN_ARGUMENTS=$out/chains.args openroad -no_init -exit tests/scan/chains.tcl \
  > "$out/chains.log" 2>&1
grep "^scan: \|^FAIL" "$out/chains.log"
if grep -q "^FAIL" "$out/chains.log"; then
  exit 1
fi
if [ ! -s "$out/chains.args" ]; then
  echo "FAIL scan: the chains were not traced, see $out/chains.log"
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
  tests/scan/roc_scan_tb.sv
)
if [ -x "$out/obj/roc_scan_tb" ] && sha256sum "${sources[@]}" | cmp -s - "$out/sources.sum"; then
  echo "scan: the bench is already built on $netlist"
else
  echo "scan: building the bench on $netlist"
  rm -f "$out/sources.sum"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
      -j 4 --top-module roc_scan_tb --Mdir "$out/obj" -o roc_scan_tb "${sources[@]}" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL scan: the bench does not build on $netlist"
    exit 1
  fi
  sha256sum "${sources[@]}" > "$out/sources.sum"
fi
echo "scan: bench ready after $(( $(date +%s) - started )) s"

# Shift 1010, a walking one and a walking zero through every chain
step=$(date +%s)
timeout 600 "$out/obj/roc_scan_tb" $(cat "$out/chains.args") > "$out/shift.log" 2>&1
code=$?
grep "^scan: " "$out/shift.log"
echo "scan: simulated in $(( $(date +%s) - step )) s"
if [ $code -eq 124 ]; then
  echo "FAIL scan: the simulation ran past ten minutes, see $out/shift.log"
  exit 1
fi
if grep -q "%Error" "$out/shift.log"; then
  grep -m 3 "%Error" "$out/shift.log"
  echo "FAIL scan: the simulation stopped with an error, see $out/shift.log"
  exit 1
fi
if ! grep -q "^scan: PASS" "$out/shift.log"; then
  verdict=$(sed -n 's/^scan: FAIL, //p' "$out/shift.log")
  echo "FAIL scan: ${verdict:-no verdict in $out/shift.log} on $netlist"
  exit 1
fi
echo "PASS scan: $(sed -n 's/^scan: PASS, //p' "$out/shift.log") on $netlist, run in $(( $(date +%s) - started )) s"
