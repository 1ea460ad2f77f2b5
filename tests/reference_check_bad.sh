#!/usr/bin/env bash
# Reference register check on bad inputs
# Records the top's routed database in both orders (tests/reference_record.tcl): the SDC after
# the parasitics, as the timed sessions now read it, and before them, as they read it before.
# Then runs flow/reference_check.tcl on the top's final database with sets of records made from
# them: each bad set must fail and the good one pass. Needs build/gxb_top's routed and final
# databases with their parasitics. Outputs go to build/checks/reference_check_bad.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_OUT:-build/checks}/reference_check_bad
threads=${REFERENCE_TEST_THREADS:-2}
mkdir -p "$out"
for file in build/gxb_top/routed.odb build/gxb_top/routed.spef build/gxb_top/final.odb \
    build/gxb_top/final.spef build/gxb_top/reports/clock_reference.tsv; do
    if [ ! -f "$file" ]; then
        echo "reference_check_bad: FAIL $file is missing"
        exit 1
    fi
done

# Record the routed database in each order
for order in parasitics sdc; do
    mkdir -p "$out/$order"
    LEVEL=gxb_top NUM_THREADS=$threads SDC_MODE=flow REFERENCE_ORDER=$order \
        REFERENCE_DIR="$out/$order" REFERENCE_SPEF=build/gxb_top/routed.spef \
        REFERENCE_SESSION=eco_swap REFERENCE_STAGE=routed \
        openroad -exit -no_init -no_splash -threads "$threads" -log "$out/record_$order.log" \
        tests/reference_record.tcl > /dev/null 2>&1 &
done
wait
for order in parasitics sdc; do
    if ! grep -q $'^clk\t' "$out/$order/reference_eco_swap.tsv" 2>/dev/null; then
        echo "reference_check_bad: FAIL the $order order wrote no record (log $out/record_$order.log)"
        exit 1
    fi
    echo "reference_check_bad: $order order: $(grep $'^clk\t' "$out/$order/reference_eco_swap.tsv" | cut -f2)"
done

# Sets of records, one for each timed session of the top
sessions=$(tclsh <<'EOF'
source flow/config/gxb_top.tcl
set sessions {cts repair_timing}
if {[info exists global_route_repair] && $global_route_repair} { lappend sessions global_route }
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lappend sessions eco_timing[expr {$round == 1 ? "" : $round}]
}
lappend sessions eco_swap
if {[info exists eco_slew] && $eco_slew} { lappend sessions eco_slew }
if {[info exists route_mend] && $route_mend} { lappend sessions route_mend_clock route_mend_hold }
puts $sessions
EOF
)
make_set() {
    local name=$1
    rm -rf "$out/set_$name"
    mkdir -p "$out/set_$name"
    for session in $sessions; do
        cp "$out/parasitics/reference_eco_swap.tsv" "$out/set_$name/reference_$session.tsv"
    done
}
make_set good
make_set sdc_order_routed
cp "$out/sdc/reference_eco_swap.tsv" "$out/set_sdc_order_routed/reference_eco_swap.tsv"
make_set sdc_order_estimated
cp "$out/sdc/reference_eco_swap.tsv" "$out/set_sdc_order_estimated/reference_repair_timing.tsv"
make_set missing
rm "$out/set_missing/reference_cts.tsv"
make_set unparsed
printf 'clk\tu_frontend.nothing/CLK\tSS\n' >> "$out/set_unparsed/reference_repair_timing.tsv"
make_set no_pclk
grep -v $'^pclk\t' "$out/parasitics/reference_eco_swap.tsv" > "$out/set_no_pclk/reference_eco_swap.tsv"

# Run the check on each set, and compare its verdict with the one wanted
declare -A wanted=([good]=PASS [sdc_order_routed]=FAIL [sdc_order_estimated]=FAIL [missing]=FAIL
    [unparsed]=FAIL [no_pclk]=FAIL)
jobs=${REFERENCE_TEST_JOBS:-3}
for name in "${!wanted[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    LEVEL=gxb_top NUM_THREADS=$threads REFERENCE_DIR="$out/set_$name" \
        REFERENCE_REPORT="$out/check_$name.rpt" \
        openroad -exit -no_init -no_splash -threads "$threads" -log "$out/check_$name.log" \
        flow/reference_check.tcl > /dev/null 2>&1 &
done
wait
missed=0
for name in good sdc_order_routed sdc_order_estimated missing unparsed no_pclk; do
    verdict=$(grep -oE '^reference check: (PASS|FAIL)' "$out/check_$name.rpt" 2>/dev/null | awk '{print $3}')
    verdict=${verdict:-none}
    if [ "$verdict" = "${wanted[$name]}" ]; then
        echo "reference_check_bad: $name: $verdict as wanted; $(grep -m1 '^FAIL' "$out/check_$name.rpt")"
    else
        echo "reference_check_bad: MISS $name: $verdict where ${wanted[$name]} was wanted (log $out/check_$name.log)"
        missed=$((missed + 1))
    fi
done
if [ $missed -gt 0 ]; then
    echo "reference_check_bad: FAIL, $missed cases missed"
    exit 1
fi
echo "reference_check_bad: PASS, every case as wanted"
