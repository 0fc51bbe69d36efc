#!/bin/bash
# Upset injection on the triplicated register
cd "$(dirname "$0")/../.."
out=build/upset
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out/bad"

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module upset_tb --Mdir "$1" -o upset tests/upset/upset_tb.sv rtl/roc_tmr_reg.sv "$2" \
    rtl/roc_clock_gate.sv "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$1.log" 2>&1
}

# Run the injections on the register as written
echo "upset: building roc_tmr_reg"
build "$out/good" rtl/roc_tmr_copy.sv || { echo "upset: build failed, see $out/good.log"; echo "0 passed, 1 failed"; exit 1; }
"$out/good/upset" | grep -v "^- " | tee "$out/good.txt"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/good.txt")
passed=${summary%% passed*}
failed=$(echo "$summary" | sed 's/.* passed, \([0-9]*\) failed/\1/')
if [ -z "$summary" ]; then
  passed=0
  failed=1
fi

# A copy whose gate opens only on updates must fail, since its idle upsets stay
echo "upset: checking that a copy without the disagreement enable fails"
sed 's/\.enable      (update | disagree)/.enable      (update)/' rtl/roc_tmr_copy.sv > "$out/bad/roc_tmr_copy.sv"
if cmp -s rtl/roc_tmr_copy.sv "$out/bad/roc_tmr_copy.sv"; then
  echo "upset: could not remove the disagreement enable"
  failed=$((failed + 1))
elif build "$out/bad/obj" "$out/bad/roc_tmr_copy.sv" && "$out/bad/obj/upset" | grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$"; then
  echo "upset: the damaged copy fails, as it must"
  passed=$((passed + 1))
else
  echo "upset: the damaged copy passed"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
