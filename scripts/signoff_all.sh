#!/bin/bash
# ============================================================================
# signoff_all.sh
# Rebuild every level to GDS and sign it off
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-8}
stamps=build/stamps
logs=build/logs/signoff
mkdir -p $stamps $logs
failures=()

note() {
    echo "signoff_all: $*"
}

# ----------------------------------------------------------------------------
# Stages by content
# ----------------------------------------------------------------------------

# A stage is keyed by a hash of its input files' content and of its command.
# Dates play no part, so a checkout laid anew over an old build folder
# reruns only the stages whose inputs really changed.
stage_key() {
    local name=$1
    shift
    {
        echo "$name"
        for file in "$@"; do
            if [ -f "$file" ]; then
                echo "$file $(sha256sum < "$file")"
            else
                echo "$file missing"
            fi
        done
    } | sha256sum | cut -d' ' -f1
}

stage_done() {
    [ -f "$stamps/$1" ] && [ "$(cat "$stamps/$1")" = "$2" ]
}

run_stage() {
    local name=$1 key=$2
    shift 2
    if stage_done "$name" "$key"; then
        note "$name is up to date"
        return 0
    fi
    note "$name starts $(date +%H:%M:%S)"
    rm -f "$stamps/$name"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "$key" > "$stamps/$name"
        note "$name passed $(date +%H:%M:%S)"
        return 0
    fi
    note "$name FAILED, see $logs/$name.log"
    failures+=("$name")
    return 1
}

files_of() {
    find "$@" -type f ! -name '*.pyc' | LC_ALL=C sort
}

flow_inputs=$(files_of rtl constraints flow Makefile)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

partition_flow() {
    local partition=$1
    rm -rf build/flow/{results,logs,reports,objects}/asap7/$partition/base
    make flow-$partition FLOW_TARGET=finish FLOW_CORES=$threads &&
    make abstract-$partition FLOW_CORES=$threads
}

for partition in ring_stop node_port; do
    key=$(stage_key "flow-$partition $threads" $flow_inputs)
    run_stage flow-$partition "$key" partition_flow $partition
done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

top_flow() {
    rm -rf build/flow_top/{results,logs,reports,objects}/asap7/torus_interface/base
    make top-final TOP_CORES=$threads
}

views=$(ls build/flow/results/asap7/*/base/*.lef build/flow/results/asap7/*/base/*.lib \
            build/flow/results/asap7/*/base/clock_latency.txt 2>/dev/null)
key=$(stage_key "flow-torus_interface $threads" $flow_inputs $views)
run_stage flow-torus_interface "$key" top_flow

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

# Every check runs on every pass, since each one reads the layouts that the
# stages above left
for level in ring_stop node_port torus_interface; do
    note "signoff $level starts $(date +%H:%M:%S)"
    signoff run signoff/$level.toml -j $threads > $logs/signoff-$level.log 2>&1
    verdict=$(tail -n 1 $logs/signoff-$level.log)
    note "signoff $level: $verdict"
    case "$verdict" in
        "SIGNOFF PASS"*) ;;
        *) failures+=("signoff-$level") ;;
    esac
done

own_check() {
    local name=$1
    shift
    note "$name starts $(date +%H:%M:%S)"
    if "$@" > $logs/$name.log 2>&1; then
        note "$name passed"
    else
        note "$name FAILED, see $logs/$name.log"
        failures+=("$name")
    fi
}

own_check scan-flush        make scan-flush
own_check reset-xcheck      bash scripts/reset_xcheck.sh
own_check flat-timing       make flat-timing
own_check targets           make check-targets
own_check gate-sim          make gate-sim
own_check idle-power        make idle-power
own_check top-ir            make top-ir

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ ${#failures[@]} -gt 0 ]; then
    note "not signed off: ${failures[*]}"
    exit 1
fi
note "every level signed off and every own check passed"
