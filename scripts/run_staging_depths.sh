#!/bin/bash
# ============================================================================
# run_staging_depths.sh
# Workload, insertion and counter runs at every staging depth
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench_files="tb/torus_reference.sv tb/tb_scoreboard.sv tb/tb_ring_model.sv tb/tb_agent.sv tb/tb_apb_driver.sv tb/torus_tb.sv"
failed=0

for depth in 4 5 6 7 8; do
  work=build/staging_depth_$depth
  rm -rf "$work"
  mkdir -p "$work/rtl"

  # The bench cannot override a parameter, so the copy gets a new default
  cp rtl/*.v "$work/rtl/"
  sed -i -E "s/(parameter[[:space:]]+STAGING_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" "$work/rtl/ring_stop.v"
  if ! grep -q -E "parameter[[:space:]]+STAGING_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$work/rtl/ring_stop.v"; then
    echo "depth $depth: STAGING_DEPTH default not found in ring_stop.v"
    failed=1
    continue
  fi

  verilator --cc --main --exe --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module torus_tb --Mdir "$work/obj" -o bench \
    "$work"/rtl/*.v tb/models/*.v "$cell_model" $bench_files > "$work/build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "depth $depth: Verilator failed, see $work/build.log"
    failed=1
    continue
  fi
  make -s -C "$work/obj" -f Vtorus_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/make.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "depth $depth: C++ build failed, see $work/make.log"
    failed=1
    continue
  fi

  for run in workload insert_rate counters; do
    "$work/obj/bench" +verilator+seed+1 +test=$run +period_ns=1.0 > "$work/$run.log" 2>&1
    verdict=$(grep -v -E '^- |^FIGURE |^$' "$work/$run.log" | tail -n 1)
    grep '^FIGURE ' "$work/$run.log" | sed "s/^/depth $depth $run: /"
    echo "depth $depth $run: $verdict"
    if [ "$verdict" != "BENCH PASS" ]; then
      failed=1
    fi
  done
done

exit $failed
