#!/bin/sh
# ============================================================================
# run_models.sh
# Model-check the ring protocol models with rumur
# ============================================================================

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
status=0

for tool in rumur cc timeout sed grep; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL tool $tool not found"
        exit 1
    fi
done

mkdir -p "$build_dir" || exit 1

# ----------------------------------------------------------------------------
# check NAME MODEL EXPECT [SWITCH=VALUE ...]
# EXPECT is "pass" or the message of the error the run must report.
# ----------------------------------------------------------------------------

check() {
    name=$1
    model=$2
    expect=$3
    shift 3

    source=$build_dir/$name.m
    cp "$model_dir/$model.m" "$source" || return 1
    for setting in "$@"; do
        switch=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^ *$switch *:" "$source"; then
            echo "FAIL $name switch $switch not in $model.m"
            return 1
        fi
        sed -i "s/^\( *$switch *:\) *[a-z0-9]*;/\1 $value;/" "$source"
    done

    if ! rumur --deadlock-detection stuck --threads "$threads" \
            "$source" --output "$build_dir/$name.c" >"$build_dir/$name.gen.log" 2>&1; then
        echo "FAIL $name rumur could not generate the verifier"
        return 1
    fi
    if ! cc -O2 -mcx16 -pthread "$build_dir/$name.c" -o "$build_dir/$name" \
            >"$build_dir/$name.cc.log" 2>&1; then
        echo "FAIL $name verifier does not compile"
        return 1
    fi

    start=$(date +%s)
    timeout "$time_limit" "$build_dir/$name" >"$build_dir/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build_dir/$name.log" | tail -n 1)

    if [ "$code" -eq 124 ]; then
        echo "FAIL $name did not finish in $time_limit s"
        return 1
    fi

    if [ "$expect" = pass ]; then
        if [ "$code" -eq 0 ] && grep -q "No error found" "$build_dir/$name.log"; then
            echo "PASS $name ($states, $seconds s)"
            return 0
        fi
        echo "FAIL $name exit $code, see $build_dir/$name.log"
        return 1
    fi

    if [ "$code" -ne 0 ] && grep -q "$expect" "$build_dir/$name.log"; then
        echo "PASS $name fails as expected: $expect ($states, $seconds s)"
        return 0
    fi
    echo "FAIL $name should fail with \"$expect\", exit $code"
    return 1
}

# ----------------------------------------------------------------------------
# Message model
# ----------------------------------------------------------------------------

check messages              ring_messages pass                                                || status=1
check messages_share2       ring_messages pass SHARE_REQUEST=2                                || status=1
check messages_late_gated   ring_messages pass MARK_STOP_FIRST=false                          || status=1
check messages_no_reply     ring_messages "every flit can still reach the agent" \
    REPLY_SLOT=false REQUEST_AFTER_MARK=false                                                  || status=1
check messages_one_reserve  ring_messages "every flit can still reach the agent" CLASS_RESERVATION=false || status=1
check messages_late_mark    ring_messages "every flit can still reach the agent" \
    MARK_STOP_FIRST=false REQUEST_AFTER_MARK=false                                             || status=1
check messages_ungated      ring_messages "every flit can still reach the agent" REQUEST_AFTER_MARK=false || status=1
check messages_mark_reserved ring_messages "one reservation per outstanding flag" \
    MARK_STOP_FIRST=false MARK_FREE_SLOT=false                                                 || status=1

# enable toggled at the mark stop, or at the stop holding the reply
check messages_toggle       ring_messages pass ENABLE_TOGGLE=true                             || status=1
check messages_toggle_reply ring_messages pass ENABLE_TOGGLE=true TOGGLE_STOP=1              || status=1
check messages_enable_mark  ring_messages "at most one reply slot" \
    ENABLE_TOGGLE=true MARK_AT_ENABLE=true                                                     || status=1
check messages_flag_cleared ring_messages "one reservation per outstanding flag" \
    ENABLE_TOGGLE=true FLAG_KEPT_DISABLED=false                                                || status=1
check messages_kept_disabled ring_messages "a disabled stop clears its reservations within a lap" \
    ENABLE_TOGGLE=true RELEASE_DISABLED=false                                                  || status=1

# ----------------------------------------------------------------------------
# Pipeline model
# ----------------------------------------------------------------------------

check pipeline              ring_pipeline pass                                                || status=1
check pipeline_no_credit    ring_pipeline "grant not followed by exactly one write" REQUEST_WITH_CREDIT=false || status=1
check pipeline_no_hold      ring_pipeline "a lapping flit passed R1 too often" CREDIT_HOLD=false          || status=1
check pipeline_gated_tokens ring_pipeline "exactly one reply slot on the ring" TOKENS_AHEAD=false         || status=1
check pipeline_gated_hold   ring_pipeline "hold countdown expired on another slot" HOLD_OPENS_GATE=false  || status=1
check pipeline_retried      ring_pipeline "a lapping flit passed R1 too often" OTHER_RETRIES=true         || status=1

exit $status
