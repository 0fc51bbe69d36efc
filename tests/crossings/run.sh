#!/bin/bash
# Structural checks of the clock-domain crossings
cd "$(dirname "$0")/../.."
out=build/crossings
mkdir -p "$out"
rm -f "$out"/bist_mode.*

# Trace the bist_mode pad to the storage cells that it reaches through logic
echo "crossings: tracing bist_mode through roc_core"
if ! LOADS_REPORT=$out/bist_mode yosys -q -l "$out/bist_mode.log" -c tests/crossings/bist_mode_loads.tcl > /dev/null 2>&1 \
    || [ ! -f "$out/bist_mode.loads" ] || [ ! -f "$out/bist_mode.first" ]; then
  echo "FAIL crossings: the trace did not run, see $out/bist_mode.log"
  echo "0 passed, 1 failed"
  exit 1
fi

loads=$(sed -n 's#^roc_core/##p' "$out/bist_mode.loads" | sed 's#^\$driver\$##')
first=$(sed -n 's#^roc_core/##p' "$out/bist_mode.first" | sed 's#^\$driver\$##')
unsynchronized=$(comm -23 <(echo "$loads" | sort) <(echo "$first" | sort) | sed '/^$/d')
echo "crossings: bist_mode reaches $(echo "$loads" | sed '/^$/d' | wc -l) storage cells, \
$(echo "$first" | sed '/^$/d' | wc -l) of them synchronizer first stages"
for name in $first; do
  echo "crossings: synchronized in $name"
done

# Judge the loads
passed=0
failed=0
if [ -z "$first" ]; then
  echo "FAIL crossings: bist_mode reaches no synchronizer"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi
if [ -n "$unsynchronized" ]; then
  echo "FAIL crossings: bist_mode reaches $(echo "$unsynchronized" | wc -l) storage cells without a synchronizer:"
  echo "$unsynchronized" | sed 's/^/  /'
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
