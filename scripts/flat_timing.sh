#!/bin/bash
# ============================================================================
# flat_timing.sh
# Flat timing of torus_interface at every corner and mode
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

export FLAT_TIMING_TOP=${FLAT_TIMING_TOP:-$root/build/signoff/torus_interface}
export FLAT_TIMING_RING_STOP=${FLAT_TIMING_RING_STOP:-$root/build/signoff/ring_stop}
export FLAT_TIMING_NODE_PORT=${FLAT_TIMING_NODE_PORT:-$root/build/signoff/node_port}
export FLAT_TIMING_WORK=${FLAT_TIMING_WORK:-$root/build/checks/flat_timing}
export FLAT_TIMING_NO_SPEF=${FLAT_TIMING_NO_SPEF:-0}

parallel=${FLAT_TIMING_JOBS:-2}
time_limit=${FLAT_TIMING_TIME_LIMIT:-3600}
sessions="slow:func slow:shift fast:func fast:shift"

fail() {
    echo "FLAT TIMING FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in sta timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

for folder in "$FLAT_TIMING_TOP" "$FLAT_TIMING_RING_STOP" "$FLAT_TIMING_NODE_PORT"; do
    [ -f "$folder/layout/final.v" ] || fail "$folder/layout/final.v is missing"
done

mkdir -p "$FLAT_TIMING_WORK" || fail "can't create $FLAT_TIMING_WORK"
summary=$FLAT_TIMING_WORK/summary.txt
rm -f "$summary"

if [ "$FLAT_TIMING_NO_SPEF" = 1 ]; then
    echo "DEVELOPMENT MODE: no parasitics are read, the result is no sign-off"
fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session for each corner and mode, at most $parallel at a time, each on
# one thread
run_session() {
    local corner=$1 mode=$2
    local folder=$FLAT_TIMING_WORK/${corner}_$mode
    rm -rf "$folder"
    mkdir -p "$folder"
    FLAT_TIMING_CORNER=$corner FLAT_TIMING_MODE=$mode \
        timeout -k 60 "$time_limit" sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
        > "$folder/session.log" 2>&1
    echo $? > "$folder/exit_code"
}

trap 'kill $(jobs -p) 2>/dev/null' INT TERM

for session in $sessions; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    echo "running ${session%:*} ${session#*:}"
    run_session "${session%:*}" "${session#*:}" &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

failed=0
developed=0
{
    printf "%-6s %-6s %10s %12s %10s %12s %8s %8s %8s  %s\n" \
        corner mode setup_wns setup_tns hold_wns hold_tns skew lat_min lat_max result
    printf "%-6s %-6s %10s %12s %10s %12s %8s %8s %8s\n" \
        "" "" ns ns ns ns ns ns ns
} > "$summary"

for session in $sessions; do
    corner=${session%:*}
    mode=${session#*:}
    folder=$FLAT_TIMING_WORK/${corner}_$mode
    code=$(cat "$folder/exit_code" 2>/dev/null || echo missing)
    verdict=$(grep -E '^FLAT TIMING (PASS|FAIL|DEVELOPMENT)' "$folder/session.log" | tail -1)

    if [ "$code" = 124 ]; then
        verdict="FLAT TIMING FAIL: time limit of $time_limit s"
    elif [ -z "$verdict" ]; then
        verdict="FLAT TIMING FAIL: session ended with code $code, see $folder/session.log"
    fi
    case "$code:$verdict" in
        "0:FLAT TIMING PASS") ;;
        "2:FLAT TIMING DEVELOPMENT"*) developed=1 ;;
        *) failed=1 ;;
    esac

    if [ -f "$folder/result.txt" ] && [ "$code" != 124 ]; then
        read -r _ _ setup_wns setup_tns hold_wns hold_tns skew latency_min latency_max status \
            < "$folder/result.txt"
    else
        setup_wns=- setup_tns=- hold_wns=- hold_tns=- skew=- latency_min=- latency_max=-
        status=FAIL
    fi
    printf "%-6s %-6s %10s %12s %10s %12s %8s %8s %8s  %s\n" \
        "$corner" "$mode" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" \
        "$skew" "$latency_min" "$latency_max" "$status" >> "$summary"
    echo "${corner}_$mode: $verdict" >> "$summary.verdicts"
done
cat "$summary.verdicts" >> "$summary"
rm -f "$summary.verdicts"

cat "$summary"

if [ "$failed" = 1 ]; then
    fail "see $summary"
elif [ "$developed" = 1 ]; then
    echo "FLAT TIMING DEVELOPMENT ONLY: no parasitics, not a sign-off result"
    exit 2
fi
echo "FLAT TIMING PASS"
