#!/usr/bin/env bash
# Build and run the top-level testbench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# Build under build/tb unless BENCH_OUT names another folder
out=${BENCH_OUT:-build/tb}
mkdir -p "$out"

# Take the file lists and runs from design.json when it names them
if [ -f design.json ] && python3 -c 'import json,sys; d=json.load(open("design.json")); sys.exit(0 if d.get("files") and d.get("bench") else 1)' 2>/dev/null; then
  mapfile -t files < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["files"]))')
  # Macro and cell models are not in the design file list
  files+=(tb/models/*.v)
  mapfile -t -O ${#files[@]} files < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["bench"]["files"]))')
  mapfile -t runs < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
else
  files=(rtl/*.v tb/models/*.v tb/gxb_ref_model.sv tb/gxb_tb.sv)
  runs=()
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=straddle" "+test=coalesce" "+test=conflicts" "+test=errors" "+test=ring_full"
        "+test=apb" "+test=resets" "+test=late" "+test=random +seed=7" "+test=framing" "+test=hotspot")
fi
period=${PERIOD_NS:-1.176}

# Select runs by name (./tb/run_bench.sh workload resets), or build only (--build)
build_only=0
if [ "${1:-}" = --build ]; then
  build_only=1
elif [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in *"+test=$name"*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
  if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench: no run named $*"
    exit 1
  fi
fi

# FAST=1 compiles the C++ without optimization, which builds in a quarter of the time
make_flags=()
if [ "${FAST:-0}" = 1 ]; then
  make_flags=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
fi

echo "run_bench: building ${#files[@]} files with Verilator"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module gxb_tb "${make_flags[@]}" -Mdir "$out/obj" -o gxb_tb "${files[@]}" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "run_bench: build failed"
  exit 1
fi
if [ $build_only = 1 ]; then
  echo "run_bench: built $out/obj/gxb_tb"
  exit 0
fi

failed=0
summary=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[^A-Za-z0-9_,=]/_}.log"
  echo "run_bench: $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/gxb_tb" $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
    grep 'BENCH FAIL\|%Error' "$log" | head -5
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  summary+=("$(printf '%-22s %s %6.1f s  %s' "$name" "$result" "$seconds" "$figures")")
done

echo "run_bench: summary"
printf '  %s\n' "${summary[@]}"
echo "run_bench: $(( ${#runs[@]} - failed )) of ${#runs[@]} runs passed"
[ $failed -eq 0 ]
