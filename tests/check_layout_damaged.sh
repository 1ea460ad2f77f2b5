#!/usr/bin/env bash
# Layout check on damaged and missing inputs
# Every case must fail, on exactly the rules that its damage breaks.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_OUT:-build/checks}/check_layout_damaged
slice_database=${SLICE_DATABASE:-build/gxb_slice/placed.odb}
top_database=${TOP_DATABASE:-build/gxb_top/placed.odb}
mkdir -p "$out"
missed=0

for damage in slice top; do
    if [ $damage = slice ]; then
        database=$slice_database
    else
        database=$top_database
    fi
    echo "check_layout_damaged: writing a damaged copy of $database"
    if ! DAMAGE=$damage DATABASE=$database OUT=$out openroad -exit -no_init -no_splash -threads 2 \
        tests/check_layout_damage.tcl > "$out/damage_$damage.log" 2>&1; then
        echo "check_layout_damaged: FAIL the damaged $damage could not be written, see $out/damage_$damage.log"
        exit 1
    fi
    grep '^check_layout_damage:' "$out/damage_$damage.log"
done

# Run the check on one case and compare the failed rules
expect() {
    local name=$1 rules=$2
    shift 2
    local log=$out/$name.log
    env "$@" openroad -exit -no_init -no_splash -threads 2 scripts/check_layout.tcl > "$log" 2>&1
    local status=$?
    local failed
    failed=$(sed -n 's/^check_layout: FAIL \([a-z_]*\):.*/\1/p' "$log" | sort | tr '\n' ' ')
    local wanted
    wanted=$(echo "$rules" | tr ' ' '\n' | sort | tr '\n' ' ')
    if [ $status -ne 0 ] && [ "$failed" = "$wanted" ]; then
        echo "check_layout_damaged: PASS $name failed as expected on $failed"
    else
        echo "check_layout_damaged: FAIL $name exited $status and failed on '$failed', expected '$wanted'"
        missed=$((missed + 1))
    fi
}

expect slice "pin_sides slvt_share sram_orientation" DATABASE=$out/slice_damaged.odb
expect top "channels pin_sides regfile_orientation slice_orientation" DATABASE=$out/top_damaged.odb
expect slice_unrouted_as_routed "utilization_routed" DATABASE=$slice_database LAYOUT_ROUTED=1
expect missing "database" DATABASE=$out/no_such.odb

if [ $missed -gt 0 ]; then
    echo "check_layout_damaged: FAIL $missed cases were not seen"
    exit 1
fi
echo "check_layout_damaged: PASS every case failed as expected"
