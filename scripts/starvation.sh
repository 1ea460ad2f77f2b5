#!/usr/bin/env bash
# Replay-age starvation test
set -uo pipefail
cd "$(dirname "$0")/.."

# The frozen slice must break the wait bound in every case, and the patched copy must pass them
# all. Give the level to check (frozen or eco), or none for both.
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
    levels=(frozen eco)
fi
build=${BUILD:-build}
out=${STARVATION_OUT:-$build/starvation}
jobs=${STARVATION_JOBS:-2}
build_seconds=${STARVATION_BUILD_SECONDS:-300}
run_seconds=${STARVATION_RUN_SECONDS:-60}
period=1.176
mapfile -t cases < <(ls tests/cases/starvation_*.txt 2>/dev/null)
if [ ${#cases[@]} -eq 0 ]; then
    echo "starvation: no case files tests/cases/starvation_*.txt"
    exit 1
fi

# Build the slice bench on one copy of the RTL, without C++ optimization to keep the build short
build_bench() {
    local level=$1 rtl=$2
    local files=() file
    # Take the slice's files from its design file, and any file that the patch adds
    mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/gxb_slice.json"))["files"]))' |
        sed "s|^rtl/|$rtl/|")
    for file in "$rtl"/*.v; do
        if [ ! -e "rtl/$(basename "$file")" ]; then
            files+=("$file")
        fi
    done
    files+=(tb/models/*.v tb/slice/gxb_slice_tb.sv)
    local start=$SECONDS
    mkdir -p "$out/$level"
    echo "starvation: building the slice bench on $rtl"
    if ! timeout "$build_seconds" verilator --binary --timing -j "$jobs" --timescale 1ps/1ps \
          -Wno-fatal -Wno-lint -Wno-style --top-module gxb_slice_tb \
          -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
          -Mdir "$out/$level/obj" -o gxb_slice_tb "${files[@]}" > "$out/$level/build.log" 2>&1; then
        tail -20 "$out/$level/build.log"
        echo "starvation: $level bench did not build"
        return 1
    fi
    echo "starvation: $level bench built in $((SECONDS - start)) s"
}

# Run one case and judge its log: frozen must fail on the bound and nothing but the ECO's
# rules, eco must pass
run_case() {
    local level=$1 case_file=$2
    local name log status last
    name=$(basename "$case_file" .txt)
    log="$out/$level/$name.log"
    timeout "$run_seconds" "$out/$level/obj/gxb_slice_tb" +test=starvation "+case=$case_file" \
        "+period_ns=$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 124 ]; then
        echo "starvation: $level $name timed out after $run_seconds s"
        return 1
    fi
    if grep -q '%Error\|case file .*:\|bench error\|cannot read\|needs +case' "$log"; then
        echo "starvation: $level $name could not run as written:"
        grep '%Error\|case file .*:\|bench error\|cannot read\|needs +case' "$log" | head -5
        return 1
    fi
    if [ "$level" = frozen ]; then
        if [ $status -eq 0 ] && [ "$last" = "BENCH FAIL" ] && grep -q '^ERROR .*starvation: entry of engine .* bound' "$log"; then
            echo "starvation: frozen $name failed as expected: $(grep -m1 -o 'starvation: entry of engine .*' "$log")"
            return 0
        fi
        echo "starvation: frozen $name did not break the wait bound (exit $status, last line '$last')"
        grep '^ERROR' "$log" | head -5
        return 1
    fi
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "starvation: eco $name passed, $(grep -m1 -o 'longest wait [0-9]* cycles' "$log") to rsp_*"
        return 0
    fi
    echo "starvation: eco $name FAILED (exit $status, last line '$last'):"
    grep '^ERROR' "$log" | head -8
    return 1
}

failed=0
for level in "${levels[@]}"; do
    case $level in
        frozen)
            rtl=rtl
            ;;
        eco)
            # Apply the patch to a copy of the frozen RTL
            echo "starvation: make eco-rtl BUILD=$build"
            mkdir -p "$out"
            if ! make --no-print-directory BUILD="$build" eco-rtl > "$out/eco-rtl.log" 2>&1; then
                tail -20 "$out/eco-rtl.log"
                echo "starvation: the patched RTL could not be made"
                failed=$((failed + 1))
                continue
            fi
            rtl=$build/eco/rtl
            ;;
        *)
            echo "starvation: unknown level $level (frozen or eco)"
            exit 1
            ;;
    esac
    if ! build_bench "$level" "$rtl"; then
        failed=$((failed + 1))
        continue
    fi
    for case_file in "${cases[@]}"; do
        if ! run_case "$level" "$case_file"; then
            failed=$((failed + 1))
        fi
    done
done

echo "starvation: ${#cases[@]} cases on ${levels[*]}, $failed failures"
[ $failed -eq 0 ]
