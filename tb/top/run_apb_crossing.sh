#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/tb_apb_crossing
threads=${THREADS:-3}
rm -rf "$out"
mkdir -p "$out"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j "$threads" \
        --top-module dprx_apb_crossing_tb -Mdir "$out/obj" -o dprx_apb_crossing_tb \
        tb/top/dprx_apb_crossing_tb.sv rtl/common/dprx_sync.v rtl/common/dprx_reset_sync.v \
        rtl/top/dprx_apb.v rtl/top/dprx_regs.v rtl/top/dprx_error_counter.v > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log" >&2
    echo "run_apb_crossing: build failed, see $out/build.log" >&2
    exit 1
fi

status=0
timeout 120 "$out/obj/dprx_apb_crossing_tb" > "$out/run.log" 2>&1 || status=$?
grep -v '^- ' "$out/run.log"

# the floors sit well below the sweeps' 2,425 reads and 768 core resets inside a held response
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
reads=$(sed -n 's/^checked \([0-9][0-9]*\) reads and .*/\1/p' "$out/run.log" | tail -n 1)
held=$(sed -n 's/^core resets [0-9][0-9]*, [0-9][0-9]* with a request pending, \([0-9][0-9]*\) while a response was held$/\1/p' \
       "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/run.log"; then
    echo "run_apb_crossing: FAIL, the bench did not pass (exit status $status), see $out/run.log" >&2
    exit 1
fi
if ! [[ "$reads" =~ ^[0-9]+$ && "$held" =~ ^[0-9]+$ ]] || [ "$reads" -lt 2000 ] || [ "$held" -lt 100 ]; then
    echo "run_apb_crossing: FAIL, '${reads}' reads and '${held}' core resets inside a held response, floors 2000 and 100" >&2
    exit 1
fi
echo "run_apb_crossing: PASS, $reads reads, $held core resets inside a held response"
