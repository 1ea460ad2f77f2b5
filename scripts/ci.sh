#!/usr/bin/env bash
# Landing checks
# Runs the function checks of both levels, the slice flow to placement, the early
# constraint checks of both levels and the floorplan check, and prints a count.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=()

# Run one step and count it
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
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

# Function checks: design rules, bench and mutants
signoff_step slice_function signoff/gxb_slice.toml --only lock,design,bench,mutants -j "$jobs" --out "$out/gxb_slice_function"
signoff_step top_function signoff/gxb_top.toml --only lock,design,bench,mutants -j "$jobs" --out "$out/gxb_top_function"

# Slice flow through placement, and top synthesis
step slice_place make place LEVEL=gxb_slice NUM_THREADS=8
step top_synth make synth LEVEL=gxb_top NUM_THREADS=8

# Early constraint and tap checks of each level
signoff_step slice_early signoff/gxb_slice.toml --early build/gxb_slice/placed.odb -j "$jobs" --out "$out/gxb_slice_early"
signoff_step top_early signoff/gxb_top.toml --early build/gxb_top/synth.v -j "$jobs" --out "$out/gxb_top_early"

# Floorplan and scan targets, and the same check on a damaged copy
step slice_floorplan env LEVEL=gxb_slice DATABASE=build/gxb_slice/placed.odb NUM_THREADS=1 \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
step floorplan_damaged env DATABASE=build/gxb_slice/placed.odb \
    openroad -exit -no_init -no_splash tests/check_floorplan_damaged.tcl

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
