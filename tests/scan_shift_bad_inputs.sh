#!/usr/bin/env bash
# Scan shift check on damaged copies of the slice netlist and chain file
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/gxb_slice/final.v}
chains=${SCAN_CHAINS:-build/gxb_slice/reports/scan_chains.tsv}
out=${SCAN_TEST_OUT:-build/gxb_slice/scan_shift_test}
mkdir -p "$out"
for input in "$netlist" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "scan_shift_bad_inputs: FAIL, $input is missing, so no case can run"
    exit 1
  fi
done
expected=0
unexpected=0

# Run the check on one pair of inputs and compare the outcome with the one expected
run_case() {
  local name=$1 want=$2 message=$3 case_netlist=$4 case_chains=$5
  local log=$out/$name.log
  local start=$SECONDS
  echo "scan_shift_bad_inputs: $name"
  SCAN_NETLIST=$case_netlist SCAN_CHAINS=$case_chains SCAN_OUT=$out/$name \
    scripts/scan_shift.sh gxb_slice > "$log" 2>&1
  local status=$?
  local outcome=pass
  [ $status -eq 0 ] || outcome=fail
  if [ "$outcome" = "$want" ] && grep -q -- "$message" "$log"; then
    expected=$((expected + 1))
    echo "scan_shift_bad_inputs: $name gave $outcome as expected in $((SECONDS - start)) s"
  else
    unexpected=$((unexpected + 1))
    echo "scan_shift_bad_inputs: $name gave $outcome, expected $want with \"$message\", see $log"
  fi
  grep 'FAIL\|ERROR' "$log" | head -4 | sed 's/^/  /'
}

# Make the damaged copies
for damage in length swap short_row; do
  if ! tclsh tests/scan_shift_damage.tcl $damage "$netlist" "$chains" \
      "$out/$damage.v" "$out/$damage.tsv"; then
    echo "scan_shift_bad_inputs: FAIL, cannot make the $damage copy"
    exit 1
  fi
done

# The intact inputs must pass, or the failures below prove nothing
run_case intact pass "SCAN SHIFT PASS" "$netlist" "$chains"
run_case wrong_length fail "chain 2 length [0-9]* measured" "$netlist" "$out/length.tsv"
run_case swapped_links fail "chain 0 position 1[01] flop" "$out/swap.v" "$chains"
run_case short_row fail "cannot parse" "$netlist" "$out/short_row.tsv"

echo "scan_shift_bad_inputs: $expected of $((expected + unexpected)) cases as expected"
[ $unexpected -eq 0 ]
