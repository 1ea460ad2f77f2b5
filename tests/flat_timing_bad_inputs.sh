#!/usr/bin/env bash
# Flat timing on bad inputs
# Each bad input must fail on its own rule, which the matching good run passes. The
# inputs are the placed levels, written with placement-estimated SPEF.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_OUT:-build/checks}/flat_timing_bad_inputs
inputs=$out/inputs
mkdir -p "$out"
missed=0

# Write the placed netlists and their estimated SPEF, unless they are given
if [ -n "${FLAT_TEST_INPUTS:-}" ]; then
    inputs=$FLAT_TEST_INPUTS
else
    echo "flat_timing_bad_inputs: writing the placed netlists into $inputs"
    scripts/flat_timing.sh --database placed --estimate --write-only --out "$out/inputs_run" || exit 1
    inputs=$out/inputs_run/placed
fi
for file in gxb_top.v gxb_slice.v gxb_top.spef gxb_slice.spef; do
    if [ ! -f "$inputs/$file" ]; then
        echo "flat_timing_bad_inputs: FAIL $inputs/$file is missing"
        exit 1
    fi
done

# Cut every hundredth net out of the slice's SPEF
awk '/^\*D_NET/ { count++; skip = (count % 100 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
    "$inputs/gxb_slice.spef" > "$out/gxb_slice_cut.spef"
echo "flat_timing_bad_inputs: cut $(( $(grep -c '^\*D_NET' "$inputs/gxb_slice.spef") - $(grep -c '^\*D_NET' "$out/gxb_slice_cut.spef") )) nets out of the slice SPEF"

# Shorten the core clock to 400 ps
sed 's/-period 1176 \[get_ports clk\]/-period 400 [get_ports clk]/' constraints/gxb_top.sdc > "$out/gxb_top_400ps.sdc"
if ! grep -q -- '-period 400 \[get_ports clk\]' "$out/gxb_top_400ps.sdc"; then
    echo "flat_timing_bad_inputs: FAIL the clock period could not be changed in the SDC copy"
    exit 1
fi

# Give a slice netlist whose module has another name, so gxb_slice links as a black box
sed 's/^module gxb_slice /module gxb_slice_renamed /' "$inputs/gxb_slice.v" > "$out/gxb_slice_renamed.v"

# Name a top register of each clock as its reference, and one that is not in the netlist
register_of() {
    grep -m1 -oE "^ *SDFH[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ +[^ ]+ +\(\.CLK\($1\)" "$inputs/gxb_top.v" |
        awk '{print $2}' | sed 's/^\\//'
}
core_register=$(register_of clk)
apb_register=$(register_of pclk)
if [ -z "$core_register" ] || [ -z "$apb_register" ]; then
    echo "flat_timing_bad_inputs: FAIL no scan register on clk or pclk found in $inputs/gxb_top.v"
    exit 1
fi
printf 'clk\t%s/CLK\npclk\t%s/CLK\n' "$core_register" "$apb_register" > "$out/reference_top.tsv"
printf 'clk\tno_such_register/CLK\npclk\t%s/CLK\n' "$apb_register" > "$out/reference_missing.tsv"
echo "flat_timing_bad_inputs: reference registers $core_register and $apb_register"

# Run one func SS session and check one rule's outcome
expect() {
    local name=$1 rule=$2 wanted=$3
    shift 3
    local log=$out/$name.log
    local start=$SECONDS
    env FLAT_TOP_NETLIST="$inputs/gxb_top.v" FLAT_SLICE_NETLIST="$inputs/gxb_slice.v" \
        FLAT_TOP_SPEF="$inputs/gxb_top.spef" FLAT_SLICE_SPEF="$inputs/gxb_slice.spef" "$@" \
        scripts/flat_timing.sh --out "$out/$name" ${SESSIONS:-func:SS} > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -m1 -E "^flat_timing: (PASS|FAIL) $rule:" "$log")
    if [ "$wanted" = FAIL ] && [ $status -ne 0 ] && [ -n "$line" ] && [[ $line == *"FAIL $rule:"* ]]; then
        echo "flat_timing_bad_inputs: PASS $name failed as expected in $((SECONDS - start)) s: $line"
    elif [ "$wanted" = PASS ] && [ -n "$line" ] && [[ $line == *"PASS $rule:"* ]]; then
        echo "flat_timing_bad_inputs: PASS $name passed $rule as expected in $((SECONDS - start)) s: $line"
    else
        echo "flat_timing_bad_inputs: FAIL $name exited $status, expected $rule to $wanted, saw '${line:-no line}'"
        missed=$((missed + 1))
    fi
}

expect missing_netlist input_files FAIL FLAT_TOP_NETLIST=$out/no_such.v
expect no_parasitics parasitics FAIL FLAT_TOP_SPEF=none FLAT_SLICE_SPEF=none
expect ideal_clocks_without_development clocks FAIL FLAT_IDEAL_CLOCKS=1
expect slice_black_box slice_netlists FAIL FLAT_SLICE_NETLIST=$out/gxb_slice_renamed.v FLAT_DEVELOPMENT=1 FLAT_IDEAL_CLOCKS=1
expect reference_missing clock_reference FAIL FLAT_REFERENCE=$out/no_such.tsv
expect reference_unknown_register clock_reference FAIL FLAT_REFERENCE=$out/reference_missing.tsv FLAT_DEVELOPMENT=1 FLAT_IDEAL_CLOCKS=1
expect reference_top_register clock_reference PASS FLAT_REFERENCE=$out/reference_top.tsv FLAT_DEVELOPMENT=1 FLAT_IDEAL_CLOCKS=1
expect parasitics_whole parasitic_annotation PASS FLAT_DEVELOPMENT=1 FLAT_IDEAL_CLOCKS=1
expect parasitics_cut parasitic_annotation FAIL FLAT_SLICE_SPEF=$out/gxb_slice_cut.spef FLAT_DEVELOPMENT=1 FLAT_IDEAL_CLOCKS=1
SESSIONS="func:SS func:FF" expect clock_1176ps setup PASS FLAT_TOP_SPEF=none FLAT_SLICE_SPEF=none FLAT_DEVELOPMENT=1 FLAT_IDEAL_CLOCKS=1
expect clock_400ps setup FAIL FLAT_SDC=$out/gxb_top_400ps.sdc FLAT_TOP_SPEF=none FLAT_SLICE_SPEF=none FLAT_DEVELOPMENT=1 FLAT_IDEAL_CLOCKS=1

# Write the budget table only from a run that allows it
generate() {
    local name=$1 wanted=$2
    shift 2
    tclsh scripts/write_slice_budgets.tcl "$@" > "$out/$name.log" 2>&1
    local status=$?
    if { [ "$wanted" = PASS ] && [ $status -eq 0 ]; } || { [ "$wanted" = FAIL ] && [ $status -ne 0 ]; }; then
        echo "flat_timing_bad_inputs: PASS $name gave $wanted: $(tail -1 "$out/$name.log")"
    else
        echo "flat_timing_bad_inputs: FAIL $name exited $status, expected $wanted"
        missed=$((missed + 1))
    fi
}
generate budgets_development_run FAIL "$out/clock_1176ps" "$out/budgets.rst"
generate budgets_missing_run FAIL "$out/no_such_run" "$out/budgets.rst"
generate budgets_no_fast_corner FAIL --development "$out/clock_400ps" "$out/budgets.rst"
generate budgets_written PASS --development "$out/clock_1176ps" "$out/budgets.rst"

if [ $missed -gt 0 ]; then
    echo "flat_timing_bad_inputs: FAIL $missed cases gave the wrong result"
    exit 1
fi
echo "flat_timing_bad_inputs: PASS every case gave its expected result"
