#!/bin/bash
# Full sign-off of both levels

set -u
cd "$(dirname "$0")/.."

dry_run=0
if [ "${1:-}" = "--dry-run" ]; then
    dry_run=1
fi

# RECORD=1 writes each level's figures to runs/signoff.csv when its whole run passes
record=
if [ "${RECORD:-0}" = 1 ]; then
    record=1
fi

out=build/handoff/signoff
top_results=build/top/orfs/results/asap7/forktail/base
names=()
declare -A result
declare -A seconds
declare -A detail

# Keep the logs of this run
if [ "$dry_run" -eq 0 ]; then
    mkdir -p "$out/logs"
    rm -f "$out/summary.txt"
fi

# Run one step and judge it by its exit status and, where expect is set, by
# the last line that begins with the expected verdict's first word. A step
# whose needs did not pass is not run and fails, so that no check passes on a
# layout left over from an earlier build.
step() {
    local name=$1
    local needs=${needs:-}
    local expect=${expect:-}
    shift
    names+=("$name")
    seconds[$name]=0

    # List the step alone in a dry run
    if [ "$dry_run" -eq 1 ]; then
        echo "signoff: ${#names[@]}. $name: $*${needs:+ (after ${needs//,/ and })}"
        result[$name]=LISTED
        return
    fi

    # Skip it when a step it needs failed
    local need
    for need in ${needs//,/ }; do
        if [ "${result[$need]:-}" != PASS ]; then
            result[$name]=FAIL
            detail[$name]="not run, $need did not pass"
            echo "signoff: $name FAIL, not run because $need did not pass"
            return
        fi
    done

    # Run it
    local log=$out/logs/$name.log
    echo "signoff: $name started: $*"
    local start=$SECONDS
    "$@" > "$log" 2>&1
    local status=$?
    seconds[$name]=$((SECONDS - start))

    # Judge it
    result[$name]=PASS
    detail[$name]="exit $status"
    if [ -n "$expect" ]; then
        local verdict
        verdict=$(grep -E "^${expect%% *} " "$log" | tail -1)
        detail[$name]="exit $status, ${verdict:-no verdict line}"
        if [[ "$verdict" != "$expect" && "$verdict" != "$expect "* ]]; then
            result[$name]=FAIL
        fi
    fi
    if [ "$status" -ne 0 ]; then
        result[$name]=FAIL
    fi
    detail[$name]=${detail[$name]:0:100}
    echo "signoff: $name ${result[$name]} in ${seconds[$name]} s (${detail[$name]})"
    if [ "${result[$name]}" = FAIL ]; then
        tail -20 "$log" | sed 's/^/    /'
    fi
}

# Partition to GDS and its hand-off views, then its whole sign-off. Each level's run keeps the
# default folder, build/signoff/NAME, where the top's check of its levels finds the partition's run.
step channel make channel-final
needs=channel step handoff_channel make handoff-channel
needs=channel expect="SIGNOFF PASS" step signoff_channel \
    signoff run signoff/read_channel.toml ${record:+--record}

# Top to GDS on the partition's views, then its whole sign-off
needs=handoff_channel step top make top-final top-views
needs=top step handoff_top make handoff-top
needs=top expect="PASS handoff_read" step handoff_read make handoff-check
needs=top expect="SIGNOFF PASS" step signoff_top \
    signoff run signoff/forktail.toml ${record:+--record}

# Project checks
needs=channel step checks_gray_channel make checks-gray
needs=top step checks_gray_top make checks-gray GRAY_LEVEL=top
needs=channel step checks_scan make checks-scan
needs=top step checks_scan_top make checks-scan-top
step checks_four_state make checks-four-state
needs=handoff_channel step checks_targets_channel make checks-targets
needs=top step checks_targets_top make checks-targets TARGETS_DEF=$top_results/6_final.def
needs=top step checks_flat_timing make checks-flat-timing
needs=top expect="PASS hold_classes" step checks_hold_classes make checks-hold-classes
expect="DRIFT PASS" step drift make drift

# Release 1.2 ECO on the routed top, then its whole sign-off. Its run keeps the
# default folder as well, build/signoff/forktail_eco.
needs=top step eco make eco-final

# Hand-off views of the ECO's top beside the partition's, read back in the timer
needs=eco expect="PASS handoff_read" step handoff_eco make eco-handoff

needs=eco expect="SIGNOFF PASS" step signoff_eco \
    signoff run signoff/forktail_eco.toml ${record:+--record}

# Project checks of the ECO, each writing under build/checks_eco
needs=eco step eco_checks_scan_top make eco-checks-scan-top
step eco_checks_four_state make eco-checks-four-state
needs=eco step eco_checks_targets make eco-checks-targets
needs=eco step eco_checks_flat_timing make eco-checks-flat-timing
needs=eco step eco_checks_gray make eco-checks-gray
needs=eco expect="PASS hold_classes" step eco_checks_hold_classes make eco-checks-hold-classes
expect="DRIFT PASS" step eco_drift make eco-drift

if [ "$dry_run" -eq 1 ]; then
    echo "signoff: dry run, ${#names[@]} steps listed and none run"
    exit 0
fi

# Summary
passed=0
failed=0
for name in "${names[@]}"; do
    if [ "${result[$name]}" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
{
    echo "signoff: summary"
    for name in "${names[@]}"; do
        printf '  %-24s %-4s %6s s  %s\n' "$name" "${result[$name]}" "${seconds[$name]}" "${detail[$name]}"
    done
    echo "$passed passed, $failed failed"
} | tee "$out/summary.txt"
[ "$failed" -eq 0 ]
