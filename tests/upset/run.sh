#!/bin/bash
# Upset injection on the triplicated register and on the control flops of the core
cd "$(dirname "$0")/../.."
out=build/upset
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${UPSET_JOBS:-4}
mkdir -p "$out/bad"
passed=0
failed=0

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $3 \
    --top-module upset_tb --Mdir "$1" -o upset tests/upset/upset_tb.sv rtl/roc_tmr_reg.sv "$2" \
    rtl/roc_clock_gate.sv "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$1.log" 2>&1
}

# Run the injections on the register as written
run_good() {
  local name=$1
  echo "upset: building roc_tmr_reg, $name"
  if ! build "$out/$name" rtl/roc_tmr_copy.sv "$2"; then
    echo "upset: build failed, see $out/$name.log"
    failed=$((failed + 1))
    return
  fi
  "$out/$name/upset" | grep -v "^- " | tee "$out/$name.txt"
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.txt")
  if [ -z "$summary" ]; then
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + ${summary%% passed*}))
  failed=$((failed + $(echo "$summary" | sed 's/.* passed, \([0-9]*\) failed/\1/')))
}

run_good root ""
run_good unit_gate "-DBELOW_UNIT_GATE"

# Check that a damaged build fails the injections
run_bad() {
  local name=$1
  echo "upset: checking that $2 fails"
  if build "$out/bad/$name" "$3" "$4" && "$out/bad/$name/upset" | grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$"; then
    echo "upset: $2 fails, as it must"
    passed=$((passed + 1))
  else
    echo "upset: $2 passed"
    failed=$((failed + 1))
  fi
}

# A copy whose gate opens only on updates keeps its idle upsets
sed 's/\.enable      (update | disagree)/.enable      (update)/' rtl/roc_tmr_copy.sv > "$out/bad/roc_tmr_copy.sv"
if cmp -s rtl/roc_tmr_copy.sv "$out/bad/roc_tmr_copy.sv"; then
  echo "upset: could not remove the disagreement enable"
  failed=$((failed + 1))
else
  run_bad copy "a copy without the disagreement enable" "$out/bad/roc_tmr_copy.sv" ""
fi

# A unit gate that opens only on updates keeps its copies' idle upsets
run_bad unit_gate "a unit gate without the disagreement term" rtl/roc_tmr_copy.sv "-DBELOW_UNIT_GATE -DUNIT_WITHOUT_DISAGREE"

# Strike the single flops that start a command or an SPI access, in the whole core
# Each name is the flop itself, or one copy of it where it is triplicated.
request_flop=h.dut.u_command.g_request[0].u_copy.copy_q
command_issue_flop=h.dut.u_registers.u_pulses.g_copy[0].u_copy.copy_q[0]
spi_request_flop=h.dut.u_spi.u_request.g_copy[0].u_copy.copy_q
access_waiting_flop=h.dut.u_registers.u_access_waiting.g_copy[0].u_copy.copy_q

# Build a bench of the whole core: top module, folder, then defines
build_core() {
  local top=$1
  local folder=$2
  shift 2
  local sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local core_files
  core_files=$(ls rtl/*.sv | grep -v roc_chip.sv)
  rm -rf "$folder"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps --assert -j "$jobs" \
    -DFUNCTIONAL "$@" --top-module "$top" --Mdir "$folder" tests/unit/link_encoder_pkg.sv $core_files \
    tests/unit/lane_receiver.sv tests/unit/core_harness.sv "tests/upset/$top.sv" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$folder.log" 2>&1
}

# Run a core bench and add up its result
run_core() {
  local name=$1
  shift
  "$@" | grep -v "^- " | tee "$out/$name.txt"
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.txt")
  if [ -z "$summary" ] || grep -q "%Error\|Assertion failed" "$out/$name.txt"; then
    echo "upset: FAIL $name ended without a result"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + ${summary%% passed*}))
  failed=$((failed + $(echo "$summary" | sed 's/.* passed, \([0-9]*\) failed/\1/')))
}

# Report a core bench that does not build, with the names that it could not find
build_failed() {
  echo "upset: FAIL the $1 bench does not build, see $out/$1.log"
  grep -m 3 "Can't find\|%Error" "$out/$1.log" | sed 's/^/upset:   /'
  failed=$((failed + 1))
}

run_control() {
  echo "upset: building the core with strikes on $request_flop, $command_issue_flop, $spi_request_flop" \
    "and $access_waiting_flop"
  if ! build_core upset_control_tb "$out/control" -DREQUEST_FLOP="$request_flop" \
      -DCOMMAND_ISSUE_FLOP="$command_issue_flop" -DSPI_REQUEST_FLOP="$spi_request_flop" \
      -DACCESS_WAITING_FLOP="$access_waiting_flop"; then
    build_failed control
    return
  fi
  run_core control "$out/control/Vupset_control_tb"
}

run_control

# Strike the flops that start an action, in the whole core
# Each name is one copy, except the SPI request toggle, of which two copies are struck.
action_flops=(
  "TRIGGER_VALID_FLOP=h.dut.u_trigger.u_pulses.g_copy[0].u_copy.copy_q[2]"
  "FORWARD_BCR_FLOP=h.dut.u_trigger.u_pulses.g_copy[1].u_copy.copy_q[1]"
  "FORWARD_ECR_FLOP=h.dut.u_trigger.u_pulses.g_copy[2].u_copy.copy_q[0]"
  "BCR_COUNT_FLOP=h.dut.u_trigger.g_bcr_count[0].u_copy.copy_q[0]"
  "BCR_COUNT_SYNC_FLOP=h.dut.u_builder.u_bcr_count_sync.u_sync_copy0.sync_out[0]"
  "REQUEST_TOGGLE_FLOP_A=h.dut.u_spi.g_request_toggle[0].u_copy.copy_q"
  "REQUEST_TOGGLE_FLOP_B=h.dut.u_spi.g_request_toggle[1].u_copy.copy_q"
  "CHANNEL_REQUEST_FLOP=h.dut.g_channel[0].u_channel.u_flush.g_side_a[0].u_copy.copy_q[2]"
  "CHANNEL_SIDE_FLUSH_FLOP=h.dut.g_channel[1].u_channel.u_flush.g_side_b[0].u_copy.copy_q[0]"
  "CHANNEL_FLUSH_FLOP=h.dut.g_channel[2].u_channel.u_flush_state.g_copy[0].u_copy.copy_q[1]"
  "OUTPUT_REQUEST_FLOP=h.dut.u_output.u_crossing.u_flush.g_side_a[2].u_copy.copy_q[2]"
  "QUEUE_REQUEST_FLOP=h.dut.u_queue.u_flush.g_side_a[1].u_copy.copy_q[2]"
  "BCR_AGE_FLOP=h.dut.u_command.u_forward_state.g_copy[0].u_copy.copy_q[15]"
)

run_action() {
  echo "upset: building the core with strikes on the decoder pulses, the BCR count, the SPI request toggle," \
    "the flush handshakes and the BCR age"
  if ! build_core upset_action_tb "$out/action" "${action_flops[@]/#/-D}"; then
    build_failed action
    return
  fi
  local test
  for test in pulses bcr_count toggle flush ages; do
    run_core "action_$test" "$out/action/Vupset_action_tb" "+test=$test"
  done
}

run_action

# Strike each copy of the queue's written flag in the chip bench, as the sign-off's extra bench does
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

build_chip() {
  local folder=$1
  local rtl=$2
  rm -rf "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
    -j "$jobs" --top-module roc_tb --Mdir "$folder" -o roc_tb \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$rtl"/*.sv tb/roc_tb_pkg.sv tb/roc_tb_link.sv tb/roc_tb_lanes.sv tb/roc_tb_command.sv tb/roc_tb.sv \
    tests/upset/roc_tb_upset.sv > "$folder.log" 2>&1
}

# Run the strike plan and return 0 when the bench passes
run_chip() {
  local name=$1
  "$out/$name/roc_tb" +test=upset +strike=queue_written +period_ns=8.3333 | grep -v "^- " > "$out/$name.txt"
  grep "^upset: dropped\|BENCH" "$out/$name.txt"
  [ "$(tail -n 1 "$out/$name.txt")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$out/$name.txt"
}

echo "upset: building the chip bench with copy strikes"
if ! build_chip "$out/chip" rtl; then
  build_failed chip
elif run_chip chip; then
  passed=$((passed + 1))
else
  echo "upset: FAIL the chip bench with copy strikes"
  failed=$((failed + 1))
fi

# Check that the chip bench fails on a copy of the RTL with one file damaged by a sed expression
chip_bad() {
  local name=$1
  local description=$2
  local file=$3
  local expression=$4
  mkdir -p "$out/bad/rtl_$name"
  cp rtl/*.sv "$out/bad/rtl_$name/"
  sed -i "$expression" "$out/bad/rtl_$name/$file"
  echo "upset: checking that the chip bench fails with $description"
  if cmp -s "rtl/$file" "$out/bad/rtl_$name/$file"; then
    echo "upset: could not damage $file"
    failed=$((failed + 1))
  elif ! build_chip "$out/bad/chip_$name" "$out/bad/rtl_$name"; then
    build_failed "bad/chip_$name"
  elif run_chip "bad/chip_$name"; then
    echo "upset: the chip bench passed with $description"
    failed=$((failed + 1))
  else
    echo "upset: the chip bench fails with $description, as it must"
    passed=$((passed + 1))
  fi
}

# A vote without one term lets the strike on the written flag's copy 1 delay the trigger by a crossing
chip_bad vote "a vote without its copy and sibling_b term" roc_tmr_copy.sv \
  's/(copy_q & sibling_a) | (copy_q & sibling_b) | (sibling_a & sibling_b)/(copy_q \& sibling_a) | (sibling_a \& sibling_b)/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
