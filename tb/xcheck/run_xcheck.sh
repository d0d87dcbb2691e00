#!/bin/bash
# ============================================================================
# run_xcheck.sh : four-state reset check of srs_recon in Icarus
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

out=build/xcheck/rtl
if [ $# -gt 0 ]; then
    out=build/xcheck/replaced
fi
mkdir -p "$out"

for replacement in "$@"; do
    if [ ! -f "$replacement" ] || [ ! -f "rtl/$(basename "$replacement")" ]; then
        echo "XCHECK FAIL: $replacement does not stand for a file of rtl/"
        exit 1
    fi
done

# A file named on the command line stands in for the RTL file of its name
files=()
for file in rtl/*.v; do
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file=$replacement
            echo "replacing rtl/$(basename "$file") by $file"
        fi
    done
    files+=("$file")
done

SECONDS=0
if ! iverilog -g2005 -I rtl -s srs_recon_xcheck_tb -o "$out/xcheck.vvp" tb/xcheck/srs_recon_xcheck_tb.v \
        "${files[@]}" rtl/models/*.v tb/scan/ICGx1_ASAP7_75t_R.v > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "XCHECK FAIL: iverilog could not build the bench, see $out/build.log"
    exit 1
fi

# The run takes about 15 s of CPU, so two CPU minutes mean it hangs. The limit
# is on CPU time because CI runs the check beside heavy jobs. The wall-clock
# limit only catches a run that stops making progress.
(ulimit -t 120; exec timeout 600 vvp -n "$out/xcheck.vvp") > "$out/run.log" 2>&1
status=$?
seconds=$SECONDS

# The first failures and the verdict
grep -E "^XCHECK" "$out/run.log" | head -10
if [ "$(grep -c -E "^XCHECK" "$out/run.log")" -gt 10 ]; then
    echo "..."
    grep -E "^XCHECK" "$out/run.log" | tail -3
fi
if [ $status -ne 0 ] || grep -q "^XCHECK FAIL" "$out/run.log" || ! grep -q "^XCHECK PASS" "$out/run.log"; then
    echo "XCHECK FAIL in ${seconds} s (exit $status), see $out/run.log"
    exit 1
fi
echo "XCHECK PASS in ${seconds} s"
