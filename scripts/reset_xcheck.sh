#!/bin/bash
# ============================================================================
# reset_xcheck.sh
# Four-state reset simulation of torus_interface
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
work=${RESET_XCHECK_WORK:-$root/build/checks/reset_xcheck}
time_limit=600

fail() {
    echo "RESET XCHECK FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Icarus 12 leaves the delayed nets of $setuphold undriven, so every ASAP7
# sequential model, the clock gate included, puts out X. Version 13 drives them.
for tool in iverilog vvp; do
    version=$($tool -V 2>&1 | sed -n 's/^Icarus Verilog.* version \([0-9][0-9]*\)\..*/\1/p' | head -1)
    [ -n "$version" ] || fail "can't read the version of $tool"
    [ "$version" -ge 13 ] || fail "$tool is version $version, 13 or later is needed"
done

# The clock gate wrapper instantiates ICGx1, whose model is read in place
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
testbench=$root/tests/reset_xcheck_tb.v

for file in "$cell_models" "$testbench" \
            "$rtl_dir/torus_interface.v" "$rtl_dir/ring_stop.v" "$rtl_dir/node_port.v"; do
    [ -f "$file" ] || fail "$file is missing"
done
macro_models=$(ls "$root"/tb/models/*.v 2>/dev/null) || fail "no macro models in tb/models"

mkdir -p "$work" || fail "can't create $work"
rm -f "$work"/reset_xcheck.vvp "$work"/compile.log "$work"/simulate.log

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -DPLAIN_MACRO_MODEL -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
        "$testbench" "$rtl_dir"/*.v $macro_models "$cell_models" \
        > "$work/compile.log" 2>&1; then
    grep -i error "$work/compile.log" | head -10
    fail "compile failed, see $work/compile.log"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

timeout $time_limit vvp -n "$work/reset_xcheck.vvp" > "$work/simulate.log" 2>&1
status=$?
grep -E '^(phase|ERROR)' "$work/simulate.log"
[ $status -eq 124 ] && fail "simulation exceeded $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with status $status"

verdict=$(grep -E '^RESET XCHECK (PASS|FAIL)' "$work/simulate.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/simulate.log"
[ "$verdict" = "RESET XCHECK PASS" ] || fail "${verdict#RESET XCHECK FAIL: }"

echo "RESET XCHECK PASS"
