#!/usr/bin/env bash
# IR split on good and bad sign-off reports
# The good pair must pass and every bad one must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_OUT:-build/checks}/ir_split_bad_reports
mkdir -p "$out"
missed=0

# Write a report with a name and its figures
report() {
    local file=$1 name=$2 figures=$3
    printf '{"name": "%s", "verdict": "PASS", "figures": {%s}}\n' "$name" "$figures" > "$out/$file"
}
report slice_good.json gxb_slice '"ir_drop_pct": 0.31, "ir_drop_mv": 2.17'
report top_good.json gxb_top '"ir_drop_pct": 1.12, "ir_drop_mv": 7.84'
report slice_high.json gxb_slice '"ir_drop_pct": 0.62, "ir_drop_mv": 4.34'
report top_high.json gxb_top '"ir_drop_pct": 1.48, "ir_drop_mv": 10.36'
report slice_no_ir.json gxb_slice '"power_mw": 31.2'
report top_text.json gxb_top '"ir_drop_pct": "n/a"'
echo '{"name": "gxb_top", "figures": {"ir_drop_pct": 1.1' > "$out/top_cut.json"

# Run one case and compare its exit status
expect() {
    local name=$1 wanted=$2 slice=$3 top=$4
    local log=$out/$name.log
    tclsh scripts/ir_split.tcl "$slice" "$top" > "$log" 2>&1
    local status=$?
    if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
        echo "ir_split_bad_reports: PASS $name gave $wanted: $(grep -m1 -E 'FAIL|PASS sum' "$log")"
    else
        echo "ir_split_bad_reports: FAIL $name exited $status, expected $wanted"
        sed 's/^/    /' "$log"
        missed=$((missed + 1))
    fi
}

expect good pass "$out/slice_good.json" "$out/top_good.json"
expect sum_over_limit fail "$out/slice_high.json" "$out/top_high.json"
expect no_ir_figure fail "$out/slice_no_ir.json" "$out/top_good.json"
expect figure_not_a_number fail "$out/slice_good.json" "$out/top_text.json"
expect cut_json fail "$out/slice_good.json" "$out/top_cut.json"
expect swapped fail "$out/top_good.json" "$out/slice_good.json"
expect missing fail "$out/no_such.json" "$out/top_good.json"

if [ $missed -gt 0 ]; then
    echo "ir_split_bad_reports: FAIL $missed cases gave the wrong result"
    exit 1
fi
echo "ir_split_bad_reports: PASS every case gave its expected result"
