#!/usr/bin/env bash
# Scan shift simulation of one level
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case "$level" in
  gxb_slice | gxb_top) ;;
  *)
    echo "usage: scripts/scan_shift.sh gxb_slice|gxb_top"
    exit 2
    ;;
esac
if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift: FLOW_HOME must point at the flow folder that holds platforms/asap7"
  exit 1
fi

# Inputs and work folder, each of which a test can replace
netlist=${SCAN_NETLIST:-build/$level/final.v}
chains=${SCAN_CHAINS:-build/$level/reports/scan_chains.tsv}
slice_netlist=${SCAN_SLICE_NETLIST:-build/gxb_slice/final.v}
slice_chains=${SCAN_SLICE_CHAINS:-build/gxb_slice/reports/scan_chains.tsv}
out=${SCAN_OUT:-build/$level/scan_shift}
mkdir -p "$out"
rm -f "$out/sim.vvp" "$out/sim.log"
start=$SECONDS

netlists=("$netlist")
defines=()
if [ "$level" = gxb_top ]; then
  netlists+=("$slice_netlist")
  defines=(-DLEVEL_TOP)
fi
echo "scan_shift: $level from ${netlists[*]} and $chains"

# Generate the cell wrappers and the chain probes
if ! tclsh scripts/scan_shift.tcl "$level" "$out" "$chains" "$slice_chains" "${netlists[@]}"; then
  echo "SCAN SHIFT FAIL: $level chain file or netlist rejected"
  exit 1
fi

# Compile with the kit's cell models and the project's macro models
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
echo "scan_shift: compiling"
if ! iverilog -g2012 -s scan_shift_tb -I "$out" "${defines[@]}" -o "$out/sim.vvp" \
    tb/scan/scan_shift_tb.v "$out/cells.v" "$kit"/asap7sc7p5t_*.v "$kit/empty.v" \
    tb/models/*.v "${netlists[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -20
  echo "SCAN SHIFT FAIL: $level does not compile, see $out/compile.log"
  exit 1
fi
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Shift and check, and count a time-out as a failure
timeout "${SCAN_TIMEOUT:-1800}" vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log" |
  grep --line-buffered '^scan_shift\|^SCAN SHIFT'
summary=$(grep '^SCAN SHIFT' "$out/sim.log" | tail -1)
echo "scan_shift: $level took $((SECONDS - start)) s"
if [ "${summary#SCAN SHIFT PASS}" = "$summary" ]; then
  [ -n "$summary" ] || echo "SCAN SHIFT FAIL: $level simulation ended without a result (a crash or a time-out), see $out/sim.log"
  exit 1
fi
