#!/bin/bash
# Four-state reset check
cd "$(dirname "$0")/.."
out=${RESET_X_OUT:-build/own_checks/reset_x}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Strip the ifnone paths from the cell models, which Icarus cannot parse.
# They carry zero delays only, and the filtered copy stays in the build folder.
if ! sed '/^\s*ifnone\s*$/{N;d}' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v" \
    || [ ! -s "$out/sg13g2_stdcell.v" ]; then
  echo "FAIL reset_x: cannot read the kit's cell models under $kit"
  exit 1
fi
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$out/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Build and run the bench on one design
passed=0
failed=0
check() {
  local name=$1
  shift
  echo "reset_x: building $name"
  if ! iverilog -g2012 -gsupported-assertions -s roc_reset_x_tb -o "$out/$name.vvp" \
      "${models[@]}" "$@" tests/reset_x/roc_reset_x_tb.sv > "$out/$name.build.log" 2>&1; then
    grep -v "warning\|sorry" "$out/$name.build.log" | head -20
    echo "FAIL reset_x $name: the design does not build, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "reset_x: running $name"
  vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep "^reset_x:" "$out/$name.log"
  local verdict
  verdict=$(grep "^RESET_X " "$out/$name.log" | tail -n 1)
  if [[ $verdict == "RESET_X PASS"* ]]; then
    echo "PASS reset_x $name: ${verdict#RESET_X PASS }"
    passed=$((passed + 1))
  else
    verdict=${verdict#RESET_X FAIL }
    echo "FAIL reset_x $name: ${verdict:-the run ended without a verdict, see $out/$name.log}"
    failed=$((failed + 1))
  fi
}

# Check the RTL, then each netlist named on the command line. Icarus does not
# let a pad's inout drive an output declared as a variable, so the RTL build
# takes a copy of the pad ring with its outputs declared as nets.
sed 's/^\(\s*output\s\+\)logic\b/\1wire/' rtl/roc_chip.sv > "$out/roc_chip.sv"
rtl_files=()
for file in rtl/*.sv; do
  [ "$file" = rtl/roc_chip.sv ] || rtl_files+=("$file")
done
check rtl "${rtl_files[@]}" "$out/roc_chip.sv"
for netlist in "$@"; do
  if [ ! -r "$netlist" ]; then
    echo "FAIL reset_x: cannot read the netlist $netlist"
    failed=$((failed + 1))
    continue
  fi
  check "$(basename "$netlist" .v)" "$netlist"
done
echo "reset_x: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
