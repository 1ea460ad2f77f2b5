#!/usr/bin/env bash
# APB crossing unit bench
set -u
cd "$(dirname "$0")/../.."

# RTL folder, work folder and time limit, each of which a run can replace
rtl_dir=${APB_RTL_DIR:-rtl}
out=${APB_OUT:-build/unit/apb}
limit=${APB_TIMEOUT:-600}
mkdir -p "$out"
rm -f "$out/sim.vvp" "$out/compile.log" "$out/sim.log"
start=$SECONDS

# Wire the crossing's two cross-reset cells as gxb_top wires them
defines=()
for pair in u_apb_reset_core:APB_RESET_CORE_CELL u_core_reset_apb:CORE_RESET_APB_CELL; do
  instance=${pair%%:*}
  cell=$(sed -n "s/^ *\([A-Za-z_][A-Za-z_0-9]*\) \{1,\}$instance *(.*/\1/p" "$rtl_dir/gxb_top.v" 2>/dev/null | head -1)
  if [ -z "$cell" ]; then
    echo "run_apb: no $instance in $rtl_dir/gxb_top.v"
    echo "run_apb: FAIL"
    exit 1
  fi
  echo "run_apb: $instance is a $cell"
  defines+=("-D${pair#*:}=$cell")
done

echo "run_apb: compiling against $rtl_dir into $out"
if ! iverilog -g2012 -s gxb_apb_tb "${defines[@]}" -o "$out/sim.vvp" tb/unit/gxb_apb_tb.sv \
    "$rtl_dir/gxb_apb.v" "$rtl_dir/gxb_apb_core.v" "$rtl_dir/gxb_sync.v" "$rtl_dir/gxb_reset_sync.v" \
    > "$out/compile.log" 2>&1; then
  head -20 "$out/compile.log"
  echo "run_apb: compile failed, see $out/compile.log"
  echo "run_apb: FAIL"
  exit 1
fi

# Simulate, showing the progress lines, and count a crash or a time-out as a failure
echo "run_apb: simulating, at most $limit s"
timeout "$limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 &
simulation=$!
tail -n +1 --pid=$simulation -f "$out/sim.log" | grep --line-buffered '^test:\|^measure:\|^ERROR\|^BENCH\|release pulses'
wait $simulation
status=$?
echo "run_apb: simulation took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  echo "run_apb: time-out after $limit s"
elif [ $status -ne 0 ]; then
  echo "run_apb: simulator exited with status $status"
fi
if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$out/sim.log" && ! grep -q 'FAIL\|^ERROR' "$out/sim.log"; then
  echo "run_apb: PASS"
  exit 0
fi
echo "run_apb: FAIL, see $out/sim.log"
exit 1
