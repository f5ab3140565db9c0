#!/bin/bash
# ============================================================================
# idle_power.sh
# Idle against full-load standard-cell power
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
    cat <<EOF
Usage: scripts/idle_power.sh [options]

Simulates the idle and workload runs on the gate-level netlists, dumps the
design's activity in a standby window of the idle run and in the agent port
phase of the workload run, and compares their standard-cell power at the
typical corner. Macros are left out of both figures.

  --top FILE          top netlist          (GATE_SIM_TOP)
  --ring-stop FILE    ring_stop netlist    (GATE_SIM_RING_STOP)
  --node-port FILE    node_port netlist    (GATE_SIM_NODE_PORT)
  --spef-top FILE     top parasitics       (POWER_SPEF_TOP, optional)
  --spef-ring-stop F  ring_stop parasitics (POWER_SPEF_RING_STOP, optional)
  --spef-node-port F  node_port parasitics (POWER_SPEF_NODE_PORT, optional)
  --idle-window A:B   standby window in ns, instead of the first quiet stretch
  --work DIR          build folder         (IDLE_POWER_WORK, build/checks/idle_power)

The netlists default to the final ones, build/signoff/NAME/layout/final.v.
EOF
}

fail() {
    echo "IDLE POWER FAIL: $*"
    exit 1
}

top_netlist=${GATE_SIM_TOP:-build/signoff/torus_interface/layout/final.v}
ring_stop_netlist=${GATE_SIM_RING_STOP:-build/signoff/ring_stop/layout/final.v}
node_port_netlist=${GATE_SIM_NODE_PORT:-build/signoff/node_port/layout/final.v}
spef_top=${POWER_SPEF_TOP:-}
spef_ring_stop=${POWER_SPEF_RING_STOP:-}
spef_node_port=${POWER_SPEF_NODE_PORT:-}
work=${IDLE_POWER_WORK:-build/checks/idle_power}
idle_window=""

while [ $# -gt 0 ]; do
    case $1 in
        --top)            top_netlist=${2:-}; shift 2 || fail "--top needs a file" ;;
        --ring-stop)      ring_stop_netlist=${2:-}; shift 2 || fail "--ring-stop needs a file" ;;
        --node-port)      node_port_netlist=${2:-}; shift 2 || fail "--node-port needs a file" ;;
        --spef-top)       spef_top=${2:-}; shift 2 || fail "--spef-top needs a file" ;;
        --spef-ring-stop) spef_ring_stop=${2:-}; shift 2 || fail "--spef-ring-stop needs a file" ;;
        --spef-node-port) spef_node_port=${2:-}; shift 2 || fail "--spef-node-port needs a file" ;;
        --idle-window)    idle_window=${2:-}; shift 2 || fail "--idle-window needs A:B" ;;
        --work)           work=${2:-}; shift 2 || fail "--work needs a folder" ;;
        -h|--help)        usage; exit 0 ;;
        *)                fail "unknown argument $1" ;;
    esac
done

limit_percent=15
seed=1
settle_ns=100
load_cycles=1000
minimum_idle_ns=200
minimum_coverage=95
run_limit=900
power_limit=3600

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in sta python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

netlists=()
for netlist in "$top_netlist" "$ring_stop_netlist" "$node_port_netlist"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
    netlists+=("$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")")
done

spef_pairs=""
for pair in "-:$spef_top" "u_stop_xp:$spef_ring_stop" "u_stop_xm:$spef_ring_stop" \
            "u_stop_yp:$spef_ring_stop" "u_stop_ym:$spef_ring_stop" "u_node_port:$spef_node_port"; do
    spef=${pair#*:}
    [ -n "$spef" ] || continue
    [ -s "$spef" ] || fail "parasitics $spef are missing or empty"
    spef_pairs="$spef_pairs ${pair%%:*} $(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")"
done

# Typical corner of every threshold flavour the netlists use, and the macros'
# own views, read only so that they link
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for flavour in R L SL; do
    grep -q "_ASAP7_75t_${flavour}\b" "${netlists[@]}" || continue
    case $flavour in R) vt=RVT ;; L) vt=LVT ;; SL) vt=SLVT ;; esac
    for group in AO INVBUF OA SIMPLE SEQ; do
        library=$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | sort | head -1)
        [ -n "$library" ] || fail "no $group $vt TT Liberty in $library_dir"
        libraries="$libraries $library"
    done
done
[ -n "$libraries" ] || fail "the netlists use no ASAP7 cell"
for macro in fakeregfile_64x64 fakeregfile_128x64; do
    [ -f "$library_dir/$macro.lib" ] || fail "$library_dir/$macro.lib is missing"
    libraries="$libraries $library_dir/$macro.lib"
done

mkdir -p "$work" || fail "can't create $work"

# ----------------------------------------------------------------------------
# Gate-level build with tracing
# ----------------------------------------------------------------------------

scripts/gate_sim.sh --trace --build-only --work "$work/sim" \
    --top "${netlists[0]}" --ring-stop "${netlists[1]}" --node-port "${netlists[2]}" \
    > "$work/build.log" 2>&1
status=$?
cat "$work/build.log"
[ $status -eq 0 ] || fail "gate-level build failed"
simulate=$work/sim/obj_trace/simulate

run_bench() {
    local run=$1 log=$2
    shift 2
    timeout $run_limit "$simulate" +verilator+rand+reset+2 +verilator+seed+$seed \
        +test=$run +period_ns=1 "$@" > "$log" 2>&1
    echo $? > "$log.status"
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# The same binary and seed give the same cycles with and without a dump, so
# a first pass finds the windows.
run_bench idle "$work/idle_find.log" &
run_bench workload "$work/load_find.log" &
wait
for run in idle load; do
    status=$(cat "$work/${run}_find.log.status")
    [ "$status" -eq 124 ] && fail "$run run exceeded $run_limit s"
    [ "$status" -eq 0 ] || fail "$run run exited with status $status, see $work/${run}_find.log"
    grep -qx "BENCH PASS" "$work/${run}_find.log" || fail "$run run did not pass, see $work/${run}_find.log"
done

# Standby: the first quiet stretch of the idle run, once the gates have had
# time to close, up to the cycle before traffic returns
if [ -n "$idle_window" ]; then
    idle_from=${idle_window%%:*}
    idle_to=${idle_window#*:}
    python3 -c "float('$idle_from'); float('$idle_to')" 2>/dev/null || fail "--idle-window $idle_window is not A:B in ns"
else
    read -r quiet_from quiet_to _ < <(sed -n 's/^QUIET //p' "$work/idle_find.log" | head -1)
    [ -n "${quiet_from:-}" ] || fail "the idle run has no quiet stretch"
    idle_from=$(python3 -c "print(f'{$quiet_from + $settle_ns:.3f}')")
    idle_to=$(python3 -c "print(f'{$quiet_to - 1.0:.3f}')")
fi
python3 -c "import sys; sys.exit(0 if $idle_to - $idle_from >= $minimum_idle_ns else 1)" \
    || fail "standby window $idle_from..$idle_to ns is shorter than $minimum_idle_ns ns"

# Full load: the agent port phase, which offers one flit per cycle each way
# while every ring inserts and extracts
port_cycle=$(sed -n 's/^NOTE  cycle \([0-9]*\): agent port phase.*/\1/p' "$work/load_find.log" | head -1)
[ -n "$port_cycle" ] || fail "the workload run printed no agent port phase"
load_from=$((port_cycle - load_cycles))
load_to=$port_cycle

printf "window    %-9s %10s .. %10s ns\n" standby "$idle_from" "$idle_to"
printf "window    %-9s %10s .. %10s ns\n" full-load "$load_from" "$load_to"

# ----------------------------------------------------------------------------
# Activity dumps
# ----------------------------------------------------------------------------

rm -f "$work"/idle.vcd "$work"/load.vcd
run_bench idle "$work/idle_dump.log" +dump_file="$work/idle.vcd" \
    +dump_from_ns=$idle_from +dump_to_ns=$idle_to &
run_bench workload "$work/load_dump.log" +dump_file="$work/load.vcd" \
    +dump_from_ns=$load_from +dump_to_ns=$load_to &
wait
for run in idle load; do
    status=$(cat "$work/${run}_dump.log.status")
    [ "$status" -eq 124 ] && fail "$run dump exceeded $run_limit s"
    [ "$status" -eq 0 ] || fail "$run dump exited with status $status, see $work/${run}_dump.log"
    grep -q "^DUMP " "$work/${run}_dump.log" || fail "$run dump did not reach the end of its window"
    grep -q -E '%Error|BENCH FAIL' "$work/${run}_dump.log" && fail "$run run failed inside its window"
    [ -s "$work/$run.vcd" ] || fail "$work/$run.vcd is missing or empty"
done

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# OpenSTA's VCD reader stops on the bench's real variables (Error: stoll),
# so they and their value changes are taken out; the design has none
for run in idle load; do
    python3 - "$work/$run.vcd" <<'EOF' || fail "can't strip the real variables from $work/$run.vcd"
import os
import sys
path = sys.argv[1]
reals = set()
header = True
with open(path) as vcd, open(path + ".tmp", "w") as out:
    for line in vcd:
        words = line.split()
        if header:
            if words[:2] == ["$var", "real"]:
                reals.add(words[3])
                continue
            if words[:1] == ["$enddefinitions"]:
                header = False
        elif line.startswith("r") and len(words) == 2 and words[1] in reals:
            continue
        out.write(line)
os.replace(path + ".tmp", path)
EOF
done

scope=$(python3 - "$work/idle.vcd" <<'EOF'
import sys
path = []
with open(sys.argv[1]) as vcd:
    for line in vcd:
        words = line.split()
        if words[:1] == ["$scope"]:
            path.append(words[2])
            if path[-3:] == ["gate_sim_top", "bench", "dut"]:
                print("/".join(path))
                break
        elif words[:1] == ["$upscope"]:
            path.pop()
        elif words[:1] == ["$enddefinitions"]:
            break
EOF
)
[ -n "$scope" ] || fail "no gate_sim_top/bench/dut scope in $work/idle.vcd"

# OpenROAD's own shell flattens the design as it links, after which a
# partition's parasitics can't be read under its instance, so the power
# commands run in its timer, sta, which keeps the hierarchy.
power_one() {
    local run=$1
    env POWER_LIBERTY="$libraries" POWER_NETLISTS="${netlists[*]}" POWER_VCD="$work/$run.vcd" \
        POWER_SCOPE="$scope" POWER_REPORT="$work/$run.power.rpt" \
        ${spef_pairs:+"POWER_SPEF=$spef_pairs"} \
        timeout $power_limit sta -no_init -no_splash -exit -threads 1 scripts/idle_power.tcl \
        > "$work/$run.power.log" 2>&1
    echo $? > "$work/$run.power.log.status"
}

power_one idle &
power_one load &
wait

declare -A standard_cell
for run in idle load; do
    log=$work/$run.power.log
    status=$(cat "$log.status")
    [ "$status" -eq 124 ] && fail "sta exceeded $power_limit s on the $run window"
    [ "$status" -eq 0 ] || fail "sta exited with status $status on the $run window, see $log"
    annotated=$(sed -n 's/^vcd  *\([0-9]*\)$/\1/p' "$log" | tail -1)
    unannotated=$(sed -n 's/^unannotated  *\([0-9]*\)$/\1/p' "$log" | tail -1)
    [ -n "$annotated" ] && [ -n "$unannotated" ] || fail "no annotation counts in $log"
    coverage=$(python3 -c "print(f'{100.0 * $annotated / max(1, $annotated + $unannotated):.1f}')")
    echo "activity  $run: $annotated pins annotated, $unannotated not ($coverage %)"
    if [ -n "$spef_pairs" ]; then
        grep -E '^Found [0-9]+ (partially )?unannotated drivers' "$log" | sed "s/^/parasitics $run: /"
    fi
    python3 -c "import sys; sys.exit(0 if $coverage >= $minimum_coverage else 1)" \
        || fail "activity covers $coverage % of the pins in the $run window, at least $minimum_coverage % is needed"

    total=$(awk '$1 == "POWER" && $2 == "Total" {print $6}' "$log")
    macro=$(awk '$1 == "POWER" && $2 == "Macro" {print $6}' "$log")
    pad=$(awk '$1 == "POWER" && $2 == "Pad" {print $6}' "$log")
    [ -n "$total" ] && [ -n "$macro" ] && [ -n "$pad" ] || fail "no power figures in $log"
    grep '^POWER' "$log" | sed "s/^POWER/$run /"
    standard_cell[$run]=$(python3 -c "print(f'{$total - $macro - $pad:.6e}')")
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

idle_mw=$(python3 -c "print(f'{1e3 * ${standard_cell[idle]}:.3f}')")
load_mw=$(python3 -c "print(f'{1e3 * ${standard_cell[load]}:.3f}')")
python3 -c "import sys; sys.exit(0 if ${standard_cell[load]} > 0 else 1)" || fail "full-load power is not positive"
ratio=$(python3 -c "print(f'{100.0 * ${standard_cell[idle]} / ${standard_cell[load]}:.2f}')")

printf "standard-cell power  standby   %10s mW\n" "$idle_mw"
printf "standard-cell power  full load %10s mW\n" "$load_mw"
printf "ratio                          %10s %%  (limit %s %%)\n" "$ratio" "$limit_percent"

python3 -c "import sys; sys.exit(0 if $ratio <= $limit_percent else 1)" \
    || fail "standby power is $ratio % of full load, above $limit_percent %"
echo "IDLE POWER PASS"
