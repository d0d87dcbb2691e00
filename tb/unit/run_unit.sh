#!/bin/bash
# ============================================================================
# run_unit.sh : build and run the top-level unit benches
# ============================================================================
# Usage: tb/unit/run_unit.sh [ahb|cdc|scheduler]... (all three by default)
# Each bench runs once from reset values and four times from random starts.
set -u
cd "$(dirname "$0")/../.."
out=build/top/unit
mkdir -p "$out"
flags="--binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Irtl"
gate=tb/unit/models/ICGx1_ASAP7_75t_R.v
top_rtl="rtl/srs_recon.v rtl/srs_skid.v rtl/srs_image_cdc.v rtl/srs_ahb_regs.v rtl/srs_est_framing.v
    rtl/srs_scheduler.v rtl/srs_readout.v rtl/srs_strip_lane.v rtl/srs_strip_centre.v rtl/srs_lag_adder.v
    rtl/srs_filter_table.v rtl/srs_status_counters.v rtl/srs_reset_sync.v rtl/srs_reset_tree.v rtl/srs_sync2.v
    rtl/srs_clock_gate.v rtl/srs_ram_64x256.v rtl/models/fakeram7_64x256.v"

declare -A files
declare -A tops
files[ahb]="tb/unit/srs_ahb_regs_tb.sv rtl/srs_ahb_regs.v rtl/srs_reset_sync.v rtl/srs_sync2.v"
tops[ahb]=srs_ahb_regs_tb
files[cdc]="tb/unit/srs_image_cdc_tb.sv tb/unit/srs_image_cdc_harness.sv rtl/srs_image_cdc.v rtl/srs_reset_sync.v rtl/srs_sync2.v"
tops[cdc]=srs_image_cdc_tb
files[scheduler]="tb/unit/srs_scheduler_tb.sv $top_rtl tb/unit/models/srs_lane.v tb/unit/models/srs_solver.v $gate"
tops[scheduler]=srs_scheduler_tb

passed=0
failed=0
for bench in ${@:-ahb cdc scheduler}; do
    if ! verilator $flags --top-module "${tops[$bench]}" --Mdir "$out/$bench" -o sim ${files[$bench]} > "$out/$bench.build.log" 2>&1; then
        echo "$bench: build failed, see $out/$bench.build.log"
        failed=$((failed + 1))
        continue
    fi
    for start in 0 1 2 3 4; do
        args=""
        if [ "$start" -ne 0 ]; then
            args="+verilator+rand+reset+2 +verilator+seed+$start"
        fi
        log="$out/$bench.$start.log"
        timeout 120 "$out/$bench/sim" $args > "$log" 2>&1
        if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            passed=$((passed + 1))
        else
            echo "$bench start $start: failed, see $log"
            failed=$((failed + 1))
        fi
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
