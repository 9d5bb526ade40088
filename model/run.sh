#!/bin/sh
# Murphi model runs for make model; exits non-zero on any unexpected result
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
limit=300
failed=0
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"

command -v rumur > /dev/null || { echo "FAIL rumur is not installed"; exit 1; }

# check MODEL RUN EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a pattern (grep -E) of the error at which the run must stop.
check() {
    model=$1
    run=$2
    expect=$3
    shift 3

    source="$out/$run.m"
    cp "$root/model/$model.m" "$source" || { failed=1; return; }
    for setting in "$@"; do
        name=${setting%%=*}
        value=${setting#*=}
        sed -i "s/^\(  $name:\) [^;]*;/\1 $value;/" "$source"
        if ! grep -q "^  $name: $value;" "$source"; then
            echo "FAIL $run: no constant $name" | tee -a "$summary"
            failed=1
            return
        fi
    done

    # the pipeline model has a clock that is always enabled
    deadlock=off
    if [ "$model" = zsf_protocol ]; then
        deadlock=stuck
    fi
    # one thread makes a counterexample the shortest one, and the same in every run
    threads=3
    if [ "$expect" != pass ]; then
        threads=1
    fi
    if ! rumur --quiet --deadlock-detection "$deadlock" --threads "$threads" \
            --output "$out/$run.c" "$source" \
       || ! cc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread; then
        echo "FAIL $run: build" | tee -a "$summary"
        failed=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$run" > "$out/$run.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$run.log" | tail -n 1)
    found=$(grep -m 1 -E 'failed|deadlock|^[[:space:]]*[a-z].*[a-z]$' "$out/$run.log" \
            | grep -v -E 'states|Memory|size of|hash table|error trace|error\(s\)' | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        verdict=FAIL
        found="time-out after $limit s"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$run.log"; then
            verdict=PASS
            found="no error"
        else
            verdict=FAIL
        fi
    elif [ "$status" -ne 0 ] && grep -q -E "$expect" "$out/$run.log"; then
        verdict=PASS
        found="counterexample: $(grep -m 1 -o -E "$expect" "$out/$run.log")"
    else
        verdict=FAIL
        [ -n "$found" ] || found="no counterexample"
    fi

    [ "$verdict" = PASS ] || failed=1
    printf '%-4s %-36s %10s states %5s s  %s\n' "$verdict" "$run" "${states:-?}" "$seconds" "$found" \
        | tee -a "$summary"
}

# message model, full size of the run
check zsf_protocol protocol pass

# message model without each core rule
small="REQUEST_BUDGET=2"
check zsf_protocol protocol_ack_waits_for_own_request deadlock $small ACK_WITHOUT_WAITING=false
check zsf_protocol protocol_ack_before_write_back 'invariant "inclusivity" failed' $small ACK_AFTER_WRITE_BACK=false
check zsf_protocol protocol_fill_kept_after_snoop 'invariant "inclusivity" failed' $small DISCARD_OVERTAKEN_FILL=false
check zsf_protocol protocol_dirty_dropped_on_invalidate 'invariant "L2 holds the last written value of a clean line" failed' $small WRITE_BACK_ON_ANY_INVALIDATE=false
check zsf_protocol protocol_clean_line_dropped_silently pass $small SEND_EVICT_CLEAN=false

# pipeline model
check zsf_bank_pipeline pipeline pass

# pipeline model without each issue rule or bypass
check zsf_bank_pipeline pipeline_no_reservation 'invariant "bounded wait of an allocating request" failed' FAIRNESS_RESERVATION=false
check zsf_bank_pipeline pipeline_lookup_passes_allocation 'snoop mask misses a holder of the line' EVERY_OPCODE_WAITS_FOR_ALLOCATION=false
check zsf_bank_pipeline pipeline_two_writes_forwarded 'invariant "inclusivity" failed|snoop mask misses a holder of the line' FORWARD_WRITES=2

# no allocating lookup is in flight when the pointer advances, since the set stays closed
check zsf_bank_pipeline pipeline_pointer_not_forwarded pass FORWARD_POINTER=false
check zsf_bank_pipeline pipeline_shares_above_depth 'invariant "bounded wait of an allocating request" failed' TRACKER_DEPTH=1

# pipeline model with three cores, cut down to one way, two lines and read shared
three="CORES=3 LINES=2 WAYS=1 LANE_DEPTH=4 LOOKUPS_AND_EVICTS=false WAIT_LIMIT=5"
check zsf_bank_pipeline pipeline_three_cores pass $three
check zsf_bank_pipeline pipeline_three_cores_slot_order 'invariant "bounded wait of an allocating request" failed' $three RESERVATION_IN_TURN=false

if [ "$failed" -ne 0 ]; then
    echo "model: FAIL (see $summary)"
    exit 1
fi
echo "model: PASS"
