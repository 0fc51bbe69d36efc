#!/bin/bash
# Equivalence proofs of surviving mutants
cd "$(dirname "$0")/../.."
out=build/proofs
cases=tests/cases/proofs
timeout=${PROOF_SECONDS:-1800}
only=${1:-}
mkdir -p "$out"
passed=0
failed=0

mapfile -t rtl < <(ls rtl/*.sv tests/proofs/*.sv | grep -v rtl/roc_chip.sv)

# Read sby's verdict and compare it with the expected one
judge() {
  local name=$1 dir=$2 expect=$3 pass_word=$4 fail_word=$5
  local status seconds where
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$dir/sby.log" | tail -n 1)
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))/\1/p' "$dir/sby.log" | head -n 1)
  if [ "$expect" = "$pass_word" ] && [ "$status" = PASS ]; then
    echo "proofs: $name: $pass_word (proved in ${seconds} s)"
    passed=$((passed + 1))
  elif [ "$expect" = "$fail_word" ] && [ "$status" = FAIL ]; then
    where=$(grep -m 1 'failed assertion' "$dir/sby.log" | sed 's/.*at  *//; s#[^ ]*/\(rtl\|tests\)/#\1/#')
    echo "proofs: $name: $fail_word, as it must (${where:-step 0})"
    passed=$((passed + 1))
  else
    echo "proofs: FAIL $name: expected $expect, sby says ${status:-nothing} (see $dir/sby.log)"
    failed=$((failed + 1))
  fi
}

# Write the Yosys commands that read one side of the miter
# Resets listed in FANOUT become one input that drives all three copies, as the
# identical synchronizers of one pad do in the chip. FAULTY lists the faults:
# PORT:COPY drives that reset copy from an input of its own, and a one-bit net
# of the flattened design (a copy's update) is cut from its driver and driven
# from a free input.
side_script() {
  local side=$1 top=$2 params=$3 fanout=$4 faulty=$5 ignored=$6
  local param port copy net
  shift 6
  local files=("$@")
  local defines=""
  for param in $params; do
    case $param in
      D:*) defines="$defines -D ${param#D:}" ;;
      *) defines="$defines -G $param" ;;
    esac
  done
  echo "read_slang ${files[*]} --top $top$defines"
  echo "hierarchy -top $top"
  echo "proc"
  echo "chformal -remove"
  echo "flatten"
  for port in $fanout; do
    echo "delete -port $top/$port"
    echo "add -input ${port}_pad 1"
    echo "add -input ${port}_faulty 1"
    for copy in 0 1 2; do
      if [[ " $faulty " == *" $port:$copy "* ]]; then
        echo "connect -set $port[$copy] ${port}_faulty"
      else
        echo "connect -set $port[$copy] ${port}_pad"
      fi
    done
  done
  for net in $faulty; do
    case $net in
      *:*|-) ;;
      *)
        echo "add -input fault_${net//[^a-z0-9]/_} 1"
        echo "connect -nomap -set \\$net fault_${net//[^a-z0-9]/_}"
        ;;
    esac
  done
  for port in $ignored; do
    echo "delete -port $top/$port"
  done
  echo "expose -evert t:proof_ram_cut"
  echo "opt_clean"
  echo "rename $top $side"
  echo "design -stash $side"
}

# Build the mutant's copies of its RTL files, each from its sed script, and
# list them with the untouched files in mutated
mutate() {
  local name=$1 dir=$2 files=$3
  local mutant=${name%%.*} file
  mutated=("${rtl[@]}")
  for file in $files; do
    sed -f "$cases/$mutant.${file%.sv}.sed" "rtl/$file" > "$dir/$file"
    if cmp -s "rtl/$file" "$dir/$file"; then
      echo "proofs: FAIL $name: $cases/$mutant.${file%.sv}.sed changes nothing in rtl/$file"
      failed=$((failed + 1))
      return 1
    fi
    mutated=("${mutated[@]/rtl\/$file/$dir/$file}")
  done
}

# Prove that the mutant's outputs equal the design's under every input
# sequence from a start of zeros. The clocks are free inputs, and macros are cut
# out: their outputs are shared inputs and their inputs are compared outputs.
prove() {
  local name=$1 top=$2 params=$3 fanout=$4 faulty=$5 files=$6 expect=$7 ignored=${8:-}
  local dir=$out/$name
  [ -n "$only" ] && [ "$only" != "$name" ] && return
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "proofs: $name on $top"

  mutate "$name" "$dir" "$files" || return
  local gate_files=("${mutated[@]}")

  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo "timeout $timeout"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    side_script gold "$top" "$params" "$fanout" "-" "$ignored" $(printf "$PWD/%s " "${rtl[@]}")
    side_script gate "$top" "$params" "$fanout" "$faulty" "$ignored" $(printf "$PWD/%s " "${gate_files[@]}")
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"
    echo "setundef -undriven -init -zero"
  } > "$dir/$name.sby"

  sby -f "$dir/$name.sby" > "$dir/sby.log" 2>&1
  judge "$name" "$dir" "$expect" "equivalent" "differs"
}

# Prove that a checker's assertions hold in the design, or in a mutant of it,
# under every input sequence from a start of zeros, with the resets fanned out
# and the faults placed as above
holds() {
  local name=$1 top=$2 params=$3 fanout=$4 faulty=$5 checker=$6 expect=$7 files=${8:-}
  local dir=$out/$name
  [ -n "$only" ] && [ "$only" != "$name" ] && return
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "proofs: $name on $top"
  mutate "$name" "$dir" "$files" || return

  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo "timeout $timeout"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    side_script design "$top" "$params" "$fanout" "$faulty" "" $(printf "$PWD/%s " "${mutated[@]}" "$checker") |
      sed '/^chformal -remove$/d; /^rename /d; /^design -stash /d'
    echo "setundef -undriven -init -zero"
  } > "$dir/$name.sby"

  sby -f "$dir/$name.sby" > "$dir/sby.log" 2>&1
  judge "$name" "$dir" "$expect" "hold" "fail"
}

# Skid register of a channel's group select, which is written before it is read
prove skid_reset roc_group_select "CHANNEL=2" "" "-" "roc_group_select.sv" equivalent

# A skid register that passes a wrong bit must show
prove skid_wrong_bit roc_group_select "CHANNEL=2" "" "-" "roc_group_select.sv" differs

# One term of the vote on the output crossing's synchronized read pointer
# The three synchronized copies of each pointer always agree, so no vote term
# can matter. A read pointer copy that misses or adds a step or a clear must
# break that.
holds copies_agree roc_output_crossing "" "core_rst_n bunch_rst_n" "-" tests/proofs/checks/copies_agree.sv hold
holds copies_agree_faulty roc_output_crossing "" "core_rst_n bunch_rst_n" "g_read_pointer[1].u_copy.update" \
  tests/proofs/checks/copies_agree.sv fail

# One core reset copy doing anything at all
# In a triplicated register the vote is unchanged. Copy 0 also resets the
# untriplicated flops and is not covered.
for copy in 1 2; do
  prove reset_copy$copy.tmr_reg roc_tmr_reg "WIDTH=3 RESET_VALUE=5" "rst_n" "rst_n:$copy" "" equivalent disagree
done

# One faulty copy of a core-side crossing pointer
# The pointer copies take no reset and are emptied by the flush clear. With one
# copy's update free and its core reset on an input of its own, the other two
# copies stay equal, so each vote equals them.
for copy in 0 1 2; do
  holds faulty_copy$copy.output_crossing roc_output_crossing "D:FAULTY_COPY=$copy" "core_rst_n bunch_rst_n" \
    "core_rst_n:$copy g_write_pointer[$copy].u_copy.update" tests/proofs/checks/good_copies_agree.sv hold
  holds faulty_copy$copy.event_queue roc_event_queue "D:FAULTY_COPY=$copy" "core_rst_n bunch_rst_n" \
    "core_rst_n:$copy g_read_pointer[$copy].u_copy.update" tests/proofs/checks/good_copies_agree.sv hold
  holds faulty_copy$copy.link_read roc_link_read "D:FAULTY_COPY=$copy" "rst_n" \
    "rst_n:$copy g_pointer[$copy].u_copy.update" tests/proofs/checks/good_copies_agree.sv hold
done

# A checker told the wrong copy must fail
holds faulty_copy_misnamed roc_output_crossing "D:FAULTY_COPY=1" "core_rst_n bunch_rst_n" \
  "core_rst_n:2 g_write_pointer[2].u_copy.update" tests/proofs/checks/good_copies_agree.sv fail

# A pointer whose copies vote with one sibling twice must fail, since the copy
# before the faulty one then follows it
holds sibling_twice.link_read roc_link_read "D:FAULTY_COPY=1" "rst_n" "g_pointer[1].u_copy.update" \
  tests/proofs/checks/good_copies_agree.sv fail roc_link_read.sv

# Copy 0 also resets the untriplicated flops, so a fault there must show
prove reset_copy0_link_read roc_link_read "" "rst_n" "rst_n:0" "" differs

# The SPI slave behind the reset synchronizers, with the test bypass of core
# reset copy 2 stuck off. With test_mode static, a copy that leaves its
# synchronizer two clock edges late changes nothing, in shift and with the
# gates closed.
for scan in 0 1; do
  prove test_reset_bypass.scan$scan proof_spi_resets "TEST_MODE=1 SCAN_EN=$scan" "" "-" "roc_clocks_resets.sv" equivalent
done

# The same for the BIST controller, whose sequencer copies open its command
# clock on a disagreement
for scan in 0 1; do
  for bist in 0 1; do
    prove test_reset_bypass.bist$scan$bist proof_bist_resets "TEST_MODE=1 SCAN_EN=$scan BIST_MODE=$bist" "" "-" \
      "roc_clocks_resets.sv" equivalent
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
