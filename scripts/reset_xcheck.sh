#!/usr/bin/env bash
# Four-state reset simulation of gxb_top
set -uo pipefail
cd "$(dirname "$0")/.."

view=${1:-rtl}
case "$view" in
  rtl | netlist) ;;
  *)
    echo "usage: scripts/reset_xcheck.sh [rtl|netlist]"
    exit 2
    ;;
esac

# Inputs and work folder, each of which a test can replace
rtl_dir=${XCHECK_RTL_DIR:-rtl}
netlist=${XCHECK_NETLIST:-build/gxb_top/synth.v}
out=${XCHECK_OUT:-build/gxb_top/reset_xcheck}/$view
mkdir -p "$out"
rm -f "$out/sim.vvp" "$out/sim.log"
start=$SECONDS

# Take the RTL file list from design.json, read from the folder given
if ! mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    [ ${#files[@]} -eq 0 ]; then
  echo "RESET XCHECK FAIL: no file list in design.json"
  exit 1
fi
files=("${files[@]/#rtl\//$rtl_dir/}")

# Swap the netlist in for the RTL modules that it holds, and add the kit's cell models
sources=()
if [ "$view" = netlist ]; then
  if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$netlist" ]; then
    echo "RESET XCHECK FAIL: the netlist view needs FLOW_HOME and $netlist"
    exit 1
  fi
  if ! tclsh scripts/scan_shift.tcl -cells "$out" "$netlist"; then
    echo "RESET XCHECK FAIL: no cell models for $netlist"
    exit 1
  fi
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  sources=("$out/cells.v" "$kit"/asap7sc7p5t_*.v "$kit/empty.v" "$netlist")
  netlist_modules=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$netlist")
  for file in "${files[@]}"; do
    module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$file" | head -1)
    if ! grep -qx "$module" <<< "$netlist_modules"; then
      sources+=("$file")
    fi
  done
else
  sources=("${files[@]}")
fi
echo "reset_xcheck: $view, ${#sources[@]} source files"

echo "reset_xcheck: compiling"
if ! iverilog -g2012 -s reset_xcheck_tb -o "$out/sim.vvp" tb/xcheck/reset_xcheck_tb.v \
    "${sources[@]}" tb/models/*.v > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -20
  echo "RESET XCHECK FAIL: $view does not compile, see $out/compile.log"
  exit 1
fi

# Simulate and check, and count a time-out as a failure
timeout "${XCHECK_TIMEOUT:-600}" vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log" |
  grep --line-buffered '^reset_xcheck\|^RESET XCHECK'
summary=$(grep '^RESET XCHECK' "$out/sim.log" | tail -1)
echo "reset_xcheck: $view took $((SECONDS - start)) s"
if [ "${summary#RESET XCHECK PASS}" = "$summary" ]; then
  [ -n "$summary" ] || echo "RESET XCHECK FAIL: $view simulation ended without a result (a crash or a time-out), see $out/sim.log"
  exit 1
fi
