#!/usr/bin/env bash
# Full sign-off of every level
# Builds the slice, then the top while the slice is signed off and the replay-age ECO is
# applied and signed off, then signs off the top while the project's own scripts and the
# top's hand-off views run beside it. Each level's hand-off views follow its build or its
# signoff run, and flat timing with the ECO slice runs once both the ECO slice and the top
# are built. Every step runs even after a failure, and the summary lists each.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
side_jobs=${SIGNOFF_SIDE_JOBS:-4}
# Threads of each level's tool runs, pinned, since a run repeats exactly only at a fixed count
# The slice builds alone, the top and the ECO side by side.
threads=(NUM_THREADS_gxb_slice="${SIGNOFF_SLICE_THREADS:-14}"
    NUM_THREADS_gxb_top="${SIGNOFF_TOP_THREADS:-8}"
    NUM_THREADS_gxb_slice_eco="${SIGNOFF_ECO_THREADS:-6}")
out=build/signoff_logs
mkdir -p "$out"
rm -f "$out"/results.*

# Run one step and record its verdict in the results of its branch
# A step's status is kept, so that every step runs even after a failure.
step() {
    local branch=$1 name=$2
    shift 2
    local log="$out/$name.log"
    local start=$SECONDS
    echo "signoff: $name"
    "$@" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1)
    [ -n "$verdict" ] || verdict=$([ $status -eq 0 ] && echo passed || echo "FAILED (exit $status)")
    echo "$name: $verdict, $((SECONDS - start)) s" >> "$out/results.$branch"
    [ $status -eq 0 ] || echo "$name" >> "$out/results.failed"
    echo "signoff: $name: $verdict"
}

# Build the slice to GDS and its views
step main build_slice make LEVEL=gxb_slice gds views "${threads[@]}"

# Sign off the slice, and build the top while the replay-age ECO is applied to the slice and
# signed off once the slice's run has ended
rm -f "$out/slice_signoff.done" "$out/top_build.done"
(
    step side gxb_slice signoff run signoff/gxb_slice.toml -j 2
    touch "$out/slice_signoff.done"
    step side handoff_slice make handoff-gxb_slice "${threads[@]}"
) &
slice_run=$!
# The ECO slice's flat timing with the top waits for the top's build
(
    step side eco_build make eco-slice "${threads[@]}"
    # Write the frozen table's exceptions for this slice build into the ECO configuration,
    # which then differs from the commit until it is committed
    step side eco_frozen_except make eco-frozen-except "${threads[@]}"
    while [ ! -e "$out/slice_signoff.done" ]; do sleep 30; done
    step side gxb_slice_eco signoff run signoff/gxb_slice_eco.toml -j "$side_jobs"
    step side compare_def python3 scripts/compare_def.py build/gxb_slice/final.def build/gxb_slice_eco/final.def
    step side handoff_eco make handoff-gxb_slice_eco "${threads[@]}"
    while [ ! -e "$out/top_build.done" ]; do sleep 30; done
    step side flat_timing_eco env FLAT_SLICE_NETLIST=build/gxb_slice_eco/final.v \
        FLAT_SLICE_SPEF=build/gxb_slice_eco/final.spef \
        scripts/flat_timing.sh --out build/checks/flat_timing_eco
) &
side=$!
step main build_top make LEVEL=gxb_top gds "${threads[@]}"
touch "$out/top_build.done"
wait "$slice_run"

# Sign off the top as soon as it is built, while the replay-age ECO may still run, with the
# project's own scripts that read the frozen levels beside it: scan shift through every chain,
# four-state reset, flat timing across both levels, layout targets, and the top's reference
# register check. The IR split reads
# both levels' runs and comes last.
(
    step own scan_shift_slice scripts/scan_shift.sh gxb_slice
    step own scan_shift_top scripts/scan_shift.sh gxb_top
    step own reset_xcheck_rtl scripts/reset_xcheck.sh rtl
    step own reset_xcheck_netlist scripts/reset_xcheck.sh netlist
    step own flat_timing scripts/flat_timing.sh
    step own slice_budgets tclsh scripts/write_slice_budgets.tcl build/checks/flat_timing
    step own layout_slice env LEVEL=gxb_slice DATABASE=build/gxb_slice/final.odb \
        openroad -exit -no_init -no_splash scripts/check_layout.tcl
    step own layout_top env LEVEL=gxb_top DATABASE=build/gxb_top/final.odb \
        openroad -exit -no_init -no_splash scripts/check_layout.tcl
    step own reference_top make LEVEL=gxb_top reference-check "${threads[@]}"
    step own handoff_top make handoff-gxb_top "${threads[@]}"
) &
own=$!
step main gxb_top signoff run signoff/gxb_top.toml -j "$jobs"
wait "$own"
wait "$side"

# The IR split reads both levels' signoff runs
step main ir_split tclsh scripts/ir_split.tcl

echo "signoff: summary"
cat "$out"/results.main "$out"/results.side "$out"/results.own 2>/dev/null | sed 's/^/  /'
[ ! -s "$out/results.failed" ]
