#!/usr/bin/env bash
# Flat timing of the top and its slices
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
Usage: scripts/flat_timing.sh [options] [MODE:CORNER ...]

Times the top and its four slices flat in OpenSTA, one session for each mode and
corner (default func:SS scan_shift:SS func:FF scan_shift:FF). SS sessions check setup
and hold, FF sessions hold.

  --signoff       read build/signoff/LEVEL/layout/final.v and parasitics/*.spef
                  instead of build/LEVEL/final.v and final.spef
  --database STAGE
                  write the netlists of build/LEVEL/STAGE.odb (for example cts) into
                  OUT/STAGE and time those, without parasitics unless --estimate
  --estimate      with --database, also write placement-estimated SPEF and read it
  --development   allow missing parasitics; the result is no sign-off result and
                  says so
  --ideal-clocks  with --development, keep the clocks ideal, for a database without
                  a clock tree
  --placed        the same as --database placed --development --ideal-clocks
  --write-only    with --database, write the netlists and stop
  --out DIR       reports (default build/checks/flat_timing)

Environment: FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_SPEF and
FLAT_SDC name other inputs ("none" for no SPEF). With --database, FLAT_TOP_DATABASE and
FLAT_SLICE_DATABASE name other databases.
EOF
}

out=build/checks/flat_timing
source_kind=final
stage=""
development=0
ideal_clocks=0
estimate=0
write_only=0
sessions=()
while [ $# -gt 0 ]; do
    case $1 in
        --signoff) source_kind=signoff ;;
        --database) source_kind=database; stage=$2; shift ;;
        --placed) source_kind=database; stage=placed; development=1; ideal_clocks=1 ;;
        --estimate) estimate=1 ;;
        --write-only) write_only=1 ;;
        --development) development=1 ;;
        --ideal-clocks) ideal_clocks=1 ;;
        --out) out=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *:*) sessions+=("$1") ;;
        *) echo "flat_timing: unknown argument $1"; usage; exit 2 ;;
    esac
    shift
done
if [ ${#sessions[@]} -eq 0 ]; then
    sessions=(func:SS scan_shift:SS func:FF scan_shift:FF)
fi
mkdir -p "$out"

# Pick a sign-off run's SPEF of one corner, or its only SPEF
# Signoff 1.6d writes one SPEF a corner (SS.spef, TT.spef, FF.spef).
signoff_spef() {
    local files=(build/signoff/$1/parasitics/*.spef)
    if [ -f "build/signoff/$1/parasitics/$2.spef" ]; then
        echo "build/signoff/$1/parasitics/$2.spef"
    elif [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ]; then
        echo "${files[0]}"
    else
        echo "build/signoff/$1/parasitics/ (no $2.spef and not exactly one SPEF: ${files[*]})"
    fi
}

# Name the inputs
case $source_kind in
    final)
        top_netlist=build/gxb_top/final.v
        slice_netlist=build/gxb_slice/final.v
        top_spef=build/gxb_top/final.spef
        slice_spef=build/gxb_slice/final.spef
        ;;
    signoff)
        top_netlist=build/signoff/gxb_top/layout/final.v
        slice_netlist=build/signoff/gxb_slice/layout/final.v
        top_spef=corner
        slice_spef=corner
        ;;
    database)
        # Write each level's netlist, and its estimated SPEF if asked
        mkdir -p "$out/$stage"
        top_spef=none
        slice_spef=none
        for level in gxb_slice gxb_top; do
            if [ $level = gxb_slice ]; then
                database=${FLAT_SLICE_DATABASE:-build/$level/$stage.odb}
            else
                database=${FLAT_TOP_DATABASE:-build/$level/$stage.odb}
            fi
            if [ ! -f "$database" ]; then
                echo "flat_timing: FAIL input_files: $database does not exist"
                exit 1
            fi
            spef_line=""
            if [ "$estimate" -eq 1 ]; then
                spef_line="estimate_parasitics -placement -spef_file $out/$stage/$level.spef"
            fi
            echo "flat_timing: writing $out/$stage/$level.v from $database"
            script=$out/$stage/write_$level.tcl
            cat > "$script" <<EOF
source flow/load.tcl
read_db $database
source \$rc_script
write_verilog $out/$stage/$level.v
$spef_line
EOF
            if ! LEVEL=$level NUM_THREADS=2 SDC_MODE=func openroad -exit -no_init -no_splash \
                -threads 2 "$script" > "$out/$stage/write_$level.log" 2>&1; then
                echo "flat_timing: FAIL input_files: writing the $level netlist failed, see $out/$stage/write_$level.log"
                exit 1
            fi
        done
        top_netlist=$out/$stage/gxb_top.v
        slice_netlist=$out/$stage/gxb_slice.v
        if [ "$estimate" -eq 1 ]; then
            top_spef=$out/$stage/gxb_top.spef
            slice_spef=$out/$stage/gxb_slice.spef
        fi
        if [ "$write_only" -eq 1 ]; then
            echo "flat_timing: wrote the netlists into $out/$stage"
            exit 0
        fi
        ;;
esac
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_netlist}
export FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-$slice_netlist}
given_top_spef=${FLAT_TOP_SPEF:-}
given_slice_spef=${FLAT_SLICE_SPEF:-}
export FLAT_OUT=$out
export FLAT_DEVELOPMENT=$((development || ${FLAT_DEVELOPMENT:-0}))
export FLAT_IDEAL_CLOCKS=$((ideal_clocks || ${FLAT_IDEAL_CLOCKS:-0}))

# Run one session for each mode and corner
failed=()
for session in "${sessions[@]}"; do
    mode=${session%%:*}
    corner=${session##*:}
    log=$out/${mode}_$corner.log
    start=$SECONDS
    echo "flat_timing: session $mode $corner, log $log"
    session_top_spef=$top_spef
    session_slice_spef=$slice_spef
    if [ "$source_kind" = signoff ]; then
        session_top_spef=$(signoff_spef gxb_top "$corner")
        session_slice_spef=$(signoff_spef gxb_slice "$corner")
    fi
    export FLAT_TOP_SPEF=${given_top_spef:-$session_top_spef}
    export FLAT_SLICE_SPEF=${given_slice_spef:-$session_slice_spef}
    SDC_MODE=$mode FLAT_CORNER=$corner timeout 3600 \
        sta -no_splash -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^flat_timing:' "$log"

    # Treat a constraint that matches nothing, an unknown port or a tool error as a failure
    if grep -E '^(Warning|Error)' "$log" | grep -Ev '^Warning 198: .* module (TAPCELL|FILLER|DECAP)' | \
        grep -E 'not found|Error' > "$out/${mode}_$corner.problems"; then
        echo "flat_timing: FAIL log: $(wc -l < "$out/${mode}_$corner.problems") tool errors or unmatched names, first: $(head -1 "$out/${mode}_$corner.problems")"
        status=1
    fi
    if [ $status -ne 0 ] || ! grep -q "^flat_timing: PASS $mode $corner\$" "$log"; then
        failed+=("$mode:$corner")
        echo "flat_timing: session $mode $corner FAILED in $((SECONDS - start)) s"
    else
        echo "flat_timing: session $mode $corner passed in $((SECONDS - start)) s"
    fi
done

if [ "$FLAT_DEVELOPMENT" -eq 1 ]; then
    echo "flat_timing: development run, no sign-off result"
fi
if [ ${#failed[@]} -gt 0 ]; then
    echo "flat_timing: FAIL ${#failed[@]} of ${#sessions[@]} sessions: ${failed[*]}"
    exit 1
fi
echo "flat_timing: PASS ${#sessions[@]} sessions"
