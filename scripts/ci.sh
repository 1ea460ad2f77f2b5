#!/usr/bin/env bash
# Landing checks
# Runs the function checks of both levels and the starvation test in one lane, and the slice
# flow to placement with the early constraint checks and the floorplan check in another, and
# prints a count.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
out=build/ci
rm -rf "$out/results"
mkdir -p "$out/results"

# Run one step and record its verdict
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > "$log" 2>&1; then
        echo passed > "$out/results/$name"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo failed > "$out/results/$name"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -15 "$log"
    fi
}

# A signoff run passes on PASS, PARTIAL or OPEN (every miss listed as pending)
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

# Function checks: the APB crossing's unit bench, design rules, bench, coverage and mutants,
# and the starvation test, which the frozen slice must fail on the wait bound and the patched
# copy must pass
function_lane() {
    step apb_unit env APB_OUT="$out/apb_unit" tb/unit/run_apb.sh
    step starvation_frozen env STARVATION_OUT="$out/starvation" scripts/starvation.sh frozen
    step starvation_eco env STARVATION_OUT="$out/starvation" scripts/starvation.sh eco
    signoff_step slice_function signoff/gxb_slice.toml --only lock,design,bench,coverage,mutants \
        -j "$jobs" --out "$out/gxb_slice_function"
    signoff_step top_function signoff/gxb_top.toml --only lock,design,bench,coverage,mutants \
        -j "$jobs" --out "$out/gxb_top_function"
}

# Slice flow through placement with scan stitching, top synthesis, the early checks, the
# floorplan check with its damaged copy, and the threshold swap, slew and mend rounds' checks on
# damaged copies
flow_lane() {
    step slice_place make place LEVEL=gxb_slice NUM_THREADS=8
    step top_synth make synth LEVEL=gxb_top NUM_THREADS=8
    signoff_step slice_early signoff/gxb_slice.toml --early build/gxb_slice/placed.odb -j 2 \
        --out "$out/gxb_slice_early"
    signoff_step top_early signoff/gxb_top.toml --early build/gxb_top/synth.v -j 2 \
        --out "$out/gxb_top_early"
    step slice_floorplan env LEVEL=gxb_slice DATABASE=build/gxb_slice/placed.odb NUM_THREADS=1 \
        openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
    step floorplan_damaged env DATABASE=build/gxb_slice/placed.odb \
        openroad -exit -no_init -no_splash tests/check_floorplan_damaged.tcl
    step eco_swap_damaged env LEVEL=gxb_slice DATABASE=build/gxb_slice/placed.odb \
        openroad -exit -no_init -no_splash tests/eco_swap_damaged.tcl
    step eco_slew_damaged env LEVEL=gxb_slice DATABASE=build/gxb_slice/placed.odb \
        openroad -exit -no_init -no_splash tests/eco_slew_damaged.tcl
    step eco_mend_damaged env LEVEL=gxb_slice DATABASE=build/gxb_slice/placed.odb \
        openroad -exit -no_init -no_splash tests/eco_mend_damaged.tcl
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait $function_pid $flow_pid

passed=$(grep -lx passed "$out"/results/* 2>/dev/null | wc -l)
failed=$(grep -Lx passed "$out"/results/* 2>/dev/null | wc -l)
expected=14
if [ $((passed + failed)) -ne $expected ]; then
    echo "ci: only $((passed + failed)) of $expected steps recorded a verdict"
    failed=$((failed + expected - passed - failed))
fi
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: $(grep -Lx passed "$out"/results/* | xargs -n1 basename | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
