#!/usr/bin/env bash
# Full sign-off of every level
# Builds both levels to GDS, runs signoff whole on the slice and then the top, applies and
# signs off the replay-age ECO, and runs the project's own scripts. Every step runs even after a failure, and the summary lists each.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
out=build/signoff_logs
mkdir -p "$out"
results=()
failed=0

# Run one step and record its verdict
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "signoff: $name"
    "$@" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1)
    [ -n "$verdict" ] || verdict=$([ $status -eq 0 ] && echo passed || echo "FAILED (exit $status)")
    [ $status -eq 0 ] || failed=$((failed + 1))
    results+=("$name: $verdict, $((SECONDS - start)) s")
    echo "signoff: $name: $verdict"
}

# Build every level, slice first
step build make all-gds NUM_THREADS="$jobs"

# Sign off the slice, then the top, which reads the slice's run
step gxb_slice signoff run signoff/gxb_slice.toml -j "$jobs"
step gxb_top signoff run signoff/gxb_top.toml -j "$jobs"

# Apply the replay-age ECO to the signed-off slice, sign it off, and compare its outline and
# pins with the frozen slice's
step eco_build make eco-slice NUM_THREADS="$jobs"
step gxb_slice_eco signoff run signoff/gxb_slice_eco.toml -j "$jobs"
step compare_def python3 scripts/compare_def.py build/gxb_slice/final.def build/gxb_slice_eco/final.def

# Own scripts: scan shift through every chain, four-state reset, flat timing across both
# levels, layout targets and the IR split
step scan_shift_slice scripts/scan_shift.sh gxb_slice
step scan_shift_top scripts/scan_shift.sh gxb_top
step reset_xcheck_rtl scripts/reset_xcheck.sh rtl
step reset_xcheck_netlist scripts/reset_xcheck.sh netlist
step flat_timing scripts/flat_timing.sh
step slice_budgets tclsh scripts/write_slice_budgets.tcl build/checks/flat_timing
step layout_slice env LEVEL=gxb_slice DATABASE=build/gxb_slice/final.odb \
    openroad -exit -no_init -no_splash scripts/check_layout.tcl
step layout_top env LEVEL=gxb_top DATABASE=build/gxb_top/final.odb \
    openroad -exit -no_init -no_splash scripts/check_layout.tcl
step ir_split tclsh scripts/ir_split.tcl

echo "signoff: summary"
printf '  %s\n' "${results[@]}"
[ "$failed" -eq 0 ]
