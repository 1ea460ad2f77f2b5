#!/usr/bin/env bash
# Reset check on copies of the RTL with one reset removed
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_TEST_OUT:-build/gxb_top/reset_xcheck_test}
mkdir -p "$out"
expected=0
unexpected=0

# Copy the RTL and apply one sed edit to one file, which must change it
make_copy() {
  local name=$1 file=$2 edit=$3
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp rtl/*.v "$out/$name/"
  sed -i "$edit" "$out/$name/$file"
  if cmp -s "rtl/$file" "$out/$name/$file"; then
    echo "reset_xcheck_bad_inputs: FAIL, the $name edit no longer matches rtl/$file"
    exit 1
  fi
  diff "rtl/$file" "$out/$name/$file" | sed 's/^/  /'
}

# Run the check on one RTL folder and compare the outcome with the one expected
run_case() {
  local name=$1 want=$2 message=$3 rtl_dir=$4
  local log=$out/$name.log
  local start=$SECONDS
  echo "reset_xcheck_bad_inputs: $name"
  XCHECK_RTL_DIR=$rtl_dir XCHECK_OUT=$out/$name scripts/reset_xcheck.sh rtl > "$log" 2>&1
  local status=$?
  local outcome=pass
  [ $status -eq 0 ] || outcome=fail
  if [ "$outcome" = "$want" ] && grep -q -- "$message" "$log"; then
    expected=$((expected + 1))
    echo "reset_xcheck_bad_inputs: $name gave $outcome as expected in $((SECONDS - start)) s"
  else
    unexpected=$((unexpected + 1))
    echo "reset_xcheck_bad_inputs: $name gave $outcome, expected $want with \"$message\", see $log"
  fi
  grep 'unknown at\|FAIL' "$log" | head -3 | sed 's/^/  /'
}

# Drop the reset of the APB ready register, and of the core's credit start counter
make_copy apb_ready gxb_apb.v "0,/^      pready_q <= 1'b0;\$/{//d}"
make_copy credit_count gxb_engine_credits.v "s/if (!rst_n) start_count <= 5'd0;/if (1'b0) start_count <= 5'd0;/"

# The intact RTL must pass, or the failures below prove nothing
run_case intact pass "RESET XCHECK PASS" rtl
run_case apb_ready fail "apb_pready\[0\] is unknown" "$out/apb_ready"
run_case credit_count fail "eng_req_credit\[[0-7]\] is unknown" "$out/credit_count"

echo "reset_xcheck_bad_inputs: $expected of $((expected + unexpected)) cases as expected"
[ $unexpected -eq 0 ]
