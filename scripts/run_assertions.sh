#!/bin/bash
# ============================================================================
# run_assertions.sh
# Every bench run with the RTL's assertions enabled
# ============================================================================

# Sign-off's bench builds without --assert, so the immediate assertions in the
# RTL (grants used, regions within their shares, outputs idle in reset) are
# checked here. RTL_DIR picks another copy of the RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=build/assertions
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench_files="tb/torus_reference.sv tb/tb_scoreboard.sv tb/tb_ring_model.sv tb/tb_agent.sv tb/tb_apb_driver.sv tb/torus_tb.sv"
rm -rf "$work"
mkdir -p "$work"

if ! verilator --cc --main --exe --timing --assert --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module torus_tb --Mdir "$work/obj" -o bench \
    "$rtl"/*.v tb/models/*.v "$cell_model" $bench_files > "$work/build.log" 2>&1; then
    echo "Verilator failed, see $work/build.log"
    echo "ASSERTIONS FAIL"
    exit 1
fi
if ! make -s -C "$work/obj" -f Vtorus_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/make.log" 2>&1; then
    echo "C++ build failed, see $work/make.log"
    echo "ASSERTIONS FAIL"
    exit 1
fi

# The runs of design.json
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
failed=0
count=0
while IFS= read -r run; do
    count=$((count + 1))
    log="$work/run_$count.log"
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" +verilator+seed+1 $run +period_ns=1.0 > "$log" 2>&1
    status=$?
    last=$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'Assertion failed|%Error' "$log"; then
        echo "FAIL $run (exit $status, see $log)"
        grep -m 3 -E 'Assertion failed|%Error' "$log"
        failed=$((failed + 1))
    else
        echo "PASS $run"
    fi
done <<< "$runs"

if [ "$count" -eq 0 ]; then
    echo "no runs found in design.json"
    failed=1
fi
echo "assertions: $((count - failed)) passed, $failed failed"
[ "$failed" -eq 0 ] && echo "ASSERTIONS PASS" || { echo "ASSERTIONS FAIL"; exit 1; }
