#!/bin/bash
# ============================================================================
# gate_sim.sh
# Testbench runs on the gate-level netlists
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
    cat <<EOF
Usage: scripts/gate_sim.sh [options] [RUN ...]

Builds the testbench on the top netlist, the ring_stop and node_port
netlists, the cell models read from the ASAP7 Liberty and the macro models,
then runs each RUN (default: idle core_reset workload) from every start and
a four-state reset check in Icarus.

  --top FILE        top netlist           (GATE_SIM_TOP)
  --ring-stop FILE  ring_stop netlist     (GATE_SIM_RING_STOP)
  --node-port FILE  node_port netlist     (GATE_SIM_NODE_PORT)
  --work DIR        build folder          (GATE_SIM_WORK, build/checks/gate_sim)
  --starts LIST     starts of each run    (GATE_SIM_STARTS, "1 2 3 ones")
                    a number is a random start with that seed, "ones" sets
                    every register and memory bit, "zeros" clears them
  --trace           build with VCD tracing
  --build-only      build, run nothing
  --no-xcheck       leave out the four-state reset check

The netlists default to the final ones, build/signoff/NAME/layout/final.v.
EOF
}

fail() {
    echo "GATE SIM FAIL: $*"
    exit 1
}

top_netlist=${GATE_SIM_TOP:-build/signoff/torus_interface/layout/final.v}
ring_stop_netlist=${GATE_SIM_RING_STOP:-build/signoff/ring_stop/layout/final.v}
node_port_netlist=${GATE_SIM_NODE_PORT:-build/signoff/node_port/layout/final.v}
work=${GATE_SIM_WORK:-build/checks/gate_sim}
starts=${GATE_SIM_STARTS:-"1 2 3 ones"}
trace=0
build_only=0
xcheck=1
runs=()

while [ $# -gt 0 ]; do
    case $1 in
        --top)        top_netlist=${2:-}; shift 2 || fail "--top needs a file" ;;
        --ring-stop)  ring_stop_netlist=${2:-}; shift 2 || fail "--ring-stop needs a file" ;;
        --node-port)  node_port_netlist=${2:-}; shift 2 || fail "--node-port needs a file" ;;
        --work)       work=${2:-}; shift 2 || fail "--work needs a folder" ;;
        --starts)     starts=${2:-}; shift 2 || fail "--starts needs a list" ;;
        --trace)      trace=1; shift ;;
        --build-only) build_only=1; shift ;;
        --no-xcheck)  xcheck=0; shift ;;
        -h|--help)    usage; exit 0 ;;
        -*)           fail "unknown option $1" ;;
        *)            runs+=("$1"); shift ;;
    esac
done
[ ${#runs[@]} -gt 0 ] || runs=(idle core_reset workload)

build_limit=3600
run_limit=600
xcheck_limit=1800
jobs=2

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in verilator yosys iverilog vvp python3 timeout md5sum comm; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

netlists=()
for netlist in "$top_netlist" "$ring_stop_netlist" "$node_port_netlist"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
    netlists+=("$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")")
done
grep -q '^ *module  *torus_interface\b' "${netlists[0]}" || fail "${netlists[0]} holds no module torus_interface"
grep -q '^ *module  *ring_stop\b' "${netlists[1]}" || fail "${netlists[1]} holds no module ring_stop"
grep -q '^ *module  *node_port\b' "${netlists[2]}" || fail "${netlists[2]} holds no module node_port"

bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "can't read the bench files from design.json"
bench_runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "can't read the bench runs from design.json"
wrapper=tests/gate_sim_top.sv
xcheck_bench=tests/reset_xcheck_tb.v
scan_hold=tests/gate_sim_scan_hold.v
macro_models=$(ls tb/models/*.v 2>/dev/null) || fail "no macro models in tb/models"
physical_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
for file in $bench_files $wrapper $xcheck_bench $scan_hold $physical_cells; do
    [ -f "$file" ] || fail "$file is missing"
done

for run in "${runs[@]}"; do
    grep -qx -- "+test=$run" <<< "$bench_runs" || fail "design.json has no run +test=$run"
done
for start in $starts; do
    case $start in
        ones|zeros) ;;
        *[!0-9]*|'') fail "start $start is neither a seed nor ones or zeros" ;;
    esac
done

mkdir -p "$work" || fail "can't create $work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys writes each cell's Liberty function as plain Verilog, so that
# Verilator can read it. The threshold flavours share those functions. Flops
# update by nonblocking assignment, so a flop behind a clock buffer or gate
# never samples data launched on the same edge, with no delay in the models.
# The clock gates' state table is beyond read_liberty, so their model is
# written here: a latch open while the clock is low, and an AND.
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
models=$work/models
mkdir -p "$models"
rm -f "$models"/*

script=$models/read_liberty.ys
for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$library_dir"/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib* 2>/dev/null | sort | head -1)
    [ -n "$library" ] || fail "no $group RVT TT Liberty in $library_dir"
    echo "read_liberty -ignore_miss_func $library" >> "$script"
done
echo "write_verilog -noattr $models/cells_rvt.v" >> "$script"
yosys -q -s "$script" > "$models/read_liberty.log" 2>&1 || fail "yosys can't read the Liberty, see $models/read_liberty.log"

# Only the cells' pins are traced. Their internal nets would double the
# trace code, which takes most of the build time.
cells=$models/cells.v
for flavour in R L SL; do
    sed -e '/^module/,/^endmodule/!d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/" "$models/cells_rvt.v"
done | awk '
    /^module /                 { print "/* verilator tracing_on */"; print; ports = " "; off = 0; next }
    /^  (input|output|inout) / { name = $NF; sub(/;$/, "", name); ports = ports name " "; print; next }
    /^  (wire|reg) /           { name = $NF; sub(/;$/, "", name)
                                 if (!off && index(ports, " " name " ") == 0) { print "/* verilator tracing_off */"; off = 1 }
                                 print; next }
                               { print }' > "$cells"

gates=$(grep -ho 'cell *( *ICG[A-Za-z0-9]*_ASAP7_75t_R' "$library_dir"/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib | sed 's/.*(\s*//' | sort -u)
[ -n "$gates" ] || fail "no clock gate cells in the SEQ Liberty"
for gate in $gates; do
    for flavour in R L SL; do
        cat >> "$cells" <<EOF
/* verilator tracing_on */
module ${gate%_R}_${flavour} (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;
  /* verilator tracing_off */
  reg    enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
    done
done
echo "/* verilator tracing_on */" >> "$cells"

# Every cell of the netlists needs a model
defined=$(cat "$cells" "$physical_cells" $macro_models | sed -n 's/^ *module  *\([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(cat "${netlists[@]}" | sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\)  *\\\{0,1\}[A-Za-z_][^ ]*  *(.*/\1/p' | grep -v -x -E 'module|input|output|inout|wire|reg|assign' | sort -u)
missing=$(comm -13 <(echo "$defined") <(echo "$used") | grep -v -x -E 'ring_stop|node_port|torus_interface' | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for $missing"

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------

# A build is reused while its sources and options are unchanged
if [ $trace -eq 1 ]; then
    object=$work/obj_trace
    trace_options="--trace --trace-underscore"
else
    object=$work/obj
    trace_options=""
fi
sources=("$cells" "$physical_cells" $macro_models "${netlists[@]}" $bench_files "$wrapper")
build_command=(verilator --binary --timing --timescale 1ns/1ps
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-ZERODLY
    $trace_options --x-initial unique --x-assign unique
    -j $jobs --build-jobs $jobs -O1 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1
    --output-split 100000 --output-split-cfuncs 2000
    --Mdir "$object" --top-module gate_sim_top -o simulate -Itb
    "${sources[@]}")
key=$( { echo "${build_command[*]}"; cat "${sources[@]}"; } | md5sum | cut -d' ' -f1)

if [ -x "$object/simulate" ] && [ "$(cat "$object/key" 2>/dev/null)" = "$key" ]; then
    echo "build     reused $object"
else
    rm -rf "$object"
    mkdir -p "$object"
    started=$(date +%s)
    timeout $build_limit "${build_command[@]}" > "$object/build.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "Verilator build exceeded $build_limit s"
    if [ $status -ne 0 ] || [ ! -x "$object/simulate" ]; then
        grep -m 10 -E '%Error' "$object/build.log"
        fail "Verilator build failed, see $object/build.log"
    fi
    echo "$key" > "$object/key"
    echo "build     $(( $(date +%s) - started )) s, $object"
fi

[ $build_only -eq 1 ] && exit 0

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

logs=$work/runs
rm -rf "$logs"
mkdir -p "$logs"

run_one() {
    local run=$1 start=$2 log=$3
    local start_args
    case $start in
        ones)  start_args="+verilator+rand+reset+1" ;;
        zeros) start_args="+verilator+rand+reset+0" ;;
        *)     start_args="+verilator+rand+reset+2 +verilator+seed+$start" ;;
    esac
    local started=$(date +%s)
    # shellcheck disable=SC2086
    timeout $run_limit "$object/simulate" $start_args +test=$run +period_ns=1 > "$log" 2>&1
    echo "$? $(( $(date +%s) - started ))" > "$log.status"
}

for run in "${runs[@]}"; do
    for start in $starts; do
        while [ "$(jobs -r | wc -l)" -ge $jobs ]; do
            wait -n
        done
        run_one "$run" "$start" "$logs/$run.$start.log" &
    done
done
wait

failed=()
for run in "${runs[@]}"; do
    for start in $starts; do
        log=$logs/$run.$start.log
        read -r status seconds < "$log.status" 2>/dev/null || { status=255; seconds=0; }
        verdict=$(grep -v -E '^(- |FIGURE |QUIET |DUMP |SIGNOFF |$)' "$log" | tail -n 1)
        cycles=$(sed -n 's/^NOTE  cycle \([0-9]*\): \1 cycles.*/\1/p' "$log" | tail -n 1)
        if [ "$status" -eq 124 ]; then
            result="FAIL time-out after $run_limit s"
        elif [ "$status" -ne 0 ]; then
            result="FAIL exit status $status"
        elif grep -q -E '%Error|%Fatal|BENCH FAIL' "$log"; then
            result="FAIL $(grep -m 1 -E '%Error|%Fatal|BENCH FAIL' "$log")"
        elif [ "$verdict" != "BENCH PASS" ]; then
            result="FAIL last line '$verdict'"
        else
            result="PASS"
        fi
        printf "run %-11s start %-5s %6s cycles %4d s  %s\n" "$run" "$start" "${cycles:--}" "$seconds" "$result"
        if [ "$result" != "PASS" ]; then
            grep -m 3 -E '^ERROR|%Error|%Fatal' "$log"
            failed+=("$run/$start")
        fi
    done
done

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Verilator has two states, so unknown control outputs after reset are
# looked for in Icarus, with the project's reset check on the same netlists.
if [ $xcheck -eq 1 ]; then
    xcheck_dir=$work/xcheck
    rm -rf "$xcheck_dir"
    mkdir -p "$xcheck_dir"
    started=$(date +%s)
    timeout $xcheck_limit iverilog -g2012 -DPLAIN_MACRO_MODEL -s reset_xcheck_tb -s gate_sim_scan_hold -o "$xcheck_dir/xcheck.vvp" \
        "$xcheck_bench" "$scan_hold" "${netlists[@]}" $macro_models "$cells" "$physical_cells" \
        > "$xcheck_dir/compile.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        grep -m 5 -i error "$xcheck_dir/compile.log"
        failed+=("xcheck compile (status $status)")
        echo "xcheck    FAIL compile, see $xcheck_dir/compile.log"
    else
        timeout $xcheck_limit vvp -n "$xcheck_dir/xcheck.vvp" > "$xcheck_dir/simulate.log" 2>&1
        status=$?
        grep -E '^(phase|ERROR)' "$xcheck_dir/simulate.log"
        verdict=$(grep -E '^RESET XCHECK (PASS|FAIL)' "$xcheck_dir/simulate.log" | tail -1)
        if [ $status -eq 124 ]; then
            result="FAIL time-out after $xcheck_limit s"
        elif [ $status -ne 0 ]; then
            result="FAIL exit status $status"
        elif [ "$verdict" != "RESET XCHECK PASS" ]; then
            result="FAIL ${verdict:-no verdict}"
        else
            result="PASS"
        fi
        echo "xcheck    $(( $(date +%s) - started )) s  $result"
        [ "$result" = "PASS" ] || failed+=("xcheck")
    fi
fi

[ ${#failed[@]} -eq 0 ] || fail "${failed[*]}"
echo "GATE SIM PASS"
