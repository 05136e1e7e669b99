#!/bin/bash
# Release run: every level of the released design to GDS, its whole sign-off
# and the project's checks, with steps that do not need each other side by side.
#
# Each step names the steps it needs, the threads it runs on and the memory it
# may take (GB). A step starts once every step it needs has passed and its
# threads and memory fit beside the running steps (cores: RELEASE_CORES, default
# the machine's; memory: RELEASE_MEMORY_GB, default 85% of the machine's). A step
# whose need failed is not run and fails. Steps start in the order written here
# when several are ready, so the longest chain comes first.
#
# RECORD=1 writes each level's figures to runs/signoff.csv when its whole run passes.
# REPLACED=1 also runs the whole sign-off and the checks of the levels that a later
# release replaces: release 1.1's top, which the release 1.2 ECO replaces, release
# 1.2's, which the release 1.3 recovery replaces, and release 1.3's top and partition,
# which the release 1.4 fix replaces. By default each is rebuilt only as the next
# change's start and compared with its recorded layout (eco/layouts.txt).

set -u
cd "$(dirname "$0")/.."

dry_run=0
if [ "${1:-}" = "--dry-run" ]; then
    dry_run=1
fi
record=
if [ "${RECORD:-0}" = 1 ]; then
    record=1
fi
replaced=${REPLACED:-0}
cores=${RELEASE_CORES:-$(nproc)}
memory=${RELEASE_MEMORY_GB:-$(awk '/^MemTotal:/ {printf "%d", $2 * 0.85 / 1048576}' /proc/meminfo)}
build_threads=${THREADS:-8}

out=build/handoff/signoff
top_results=build/top/orfs/results/asap7/forktail/base
eco_results=build/eco/orfs/results/asap7/forktail/eco
recovery_results=build/recovery/orfs/results/asap7/forktail/recovery
channel_results=build/channel/orfs/results/asap7/read_channel/base
fix_channel_results=build/fix/channel/orfs/results/asap7/read_channel/fix
fix_top_results=build/fix/top/orfs/results/asap7/forktail/fix

names=()
left_out=()
declare -A command_of needs_of expect_of threads_of memory_of state result seconds detail peak started pid_name

# Declare one step: needs=, expect=, threads=, mem= and replaced=1 come before the call
step() {
    local name=$1
    shift
    if [ "${replaced_step:-0}" = 1 ] && [ "$replaced" != 1 ]; then
        left_out+=("$name")
        return
    fi
    names+=("$name")
    command_of[$name]="$*"
    needs_of[$name]=${needs:-}
    expect_of[$name]=${expect:-}
    threads_of[$name]=${threads:-1}
    memory_of[$name]=${mem:-2}
    state[$name]=waiting
    seconds[$name]=0
    peak[$name]=-
    local need
    for need in ${needs_of[$name]//,/ }; do
        if [ -z "${command_of[$need]:-}" ]; then
            echo "signoff: step $name needs $need, which is not declared before it"
            exit 2
        fi
    done
}

# Partition to GDS and its hand-off views, and its layout against run ch-011's. Each
# level's whole run keeps the default folder, build/signoff/NAME.
threads=$build_threads mem=6 step channel make channel-final THREADS=$build_threads
needs=channel threads=4 mem=4 step handoff_channel make handoff-channel THREADS=$build_threads
needs=channel expect="PASS layout_match:" mem=1 step layout_channel \
    python3 scripts/layout_match.py check --name read_channel --table eco/layouts.txt \
    --def $channel_results/6_final.def --netlist $channel_results/6_final.v

# Release 1.1's top to GDS on the partition's views, the release 1.2 ECO's start,
# compared with the start that the ECO's frozen table names (run top-022)
needs=handoff_channel threads=$build_threads mem=12 step top make top-final top-views THREADS=$build_threads
needs=top expect="PASS layout_match:" mem=1 step eco_start \
    python3 scripts/layout_match.py check --name forktail --table eco/layouts.txt \
    --def $top_results/6_final.def --netlist $top_results/6_final.v

# Release 1.2: the patched sources, the ECO on the routed top, its layout against
# run eco-011's and its frozen table against the committed one
mem=1 step eco_sources make eco-sources
needs=eco_sources,top threads=$build_threads mem=12 step eco make eco-final THREADS=$build_threads
needs=eco expect="PASS layout_match:" mem=1 step eco_layout \
    python3 scripts/layout_match.py check --name forktail_eco --table eco/layouts.txt \
    --def $eco_results/6_final.def --netlist $eco_results/6_final.v
needs=eco mem=1 step eco_frozen "make eco-frozen ECO_FROZEN=build/eco/frozen/forktail_eco.frozen.toml && \
    cmp build/eco/frozen/forktail_eco.frozen.toml signoff/forktail_eco.frozen.toml && \
    echo 'eco_frozen: the rebuilt frozen table equals signoff/forktail_eco.frozen.toml'"

# Release 1.3: the recovery on release 1.2's routed top, its layout against run
# rec-010's and its frozen table against the committed one
needs=eco threads=4 mem=6 step recovery make recovery-final
needs=recovery expect="PASS layout_match:" mem=1 step recovery_layout \
    python3 scripts/layout_match.py check --name forktail_recovery --table eco/layouts.txt \
    --def $recovery_results/6_final.def --netlist $recovery_results/6_final.v
needs=recovery mem=1 step recovery_frozen "make recovery-frozen REC_FROZEN=build/recovery/frozen/forktail_recovery.frozen.toml && \
    cmp build/recovery/frozen/forktail_recovery.frozen.toml signoff/forktail_recovery.frozen.toml && \
    echo 'recovery_frozen: the rebuilt frozen table equals signoff/forktail_recovery.frozen.toml'"

# Release 1.4: the fix on the routed partition and on the recovered top, their layouts against
# runs fix-001 and fix-003 and their frozen tables against the committed ones
mem=1 step fix_sources make fix-sources
needs=channel,fix_sources threads=4 mem=4 step fix_channel make fix-channel-views
needs=fix_channel expect="PASS layout_match:" mem=1 step fix_channel_layout \
    python3 scripts/layout_match.py check --name read_channel_fix --table eco/layouts.txt \
    --def $fix_channel_results/6_final.def --netlist $fix_channel_results/6_final.v
needs=fix_channel,recovery threads=4 mem=8 step fix_top make fix-top
needs=fix_top expect="PASS layout_match:" mem=1 step fix_top_layout \
    python3 scripts/layout_match.py check --name forktail_fix --table eco/layouts.txt \
    --def $fix_top_results/6_final.def --netlist $fix_top_results/6_final.v
needs=fix_top mem=1 step fix_frozen "make fix-frozen FIX_CHANNEL_FROZEN=build/fix/frozen/read_channel_fix.frozen.toml \
    FIX_TOP_FROZEN=build/fix/frozen/forktail_fix.frozen.toml && \
    cmp build/fix/frozen/read_channel_fix.frozen.toml signoff/read_channel_fix.frozen.toml && \
    cmp build/fix/frozen/forktail_fix.frozen.toml signoff/forktail_fix.frozen.toml && \
    echo 'fix_frozen: the rebuilt frozen tables equal the committed ones'"

# Whole sign-off runs of both changed levels: the partition first, since the top's check of
# its levels reads the partition's run
needs=fix_channel threads=6 mem=10 expect="SIGNOFF PASS" step signoff_fix_channel \
    signoff run signoff/read_channel_fix.toml -j 6 ${record:+--record}
needs=fix_top,signoff_fix_channel threads=8 mem=22 expect="SIGNOFF PASS" step signoff_fix \
    signoff run signoff/forktail_fix.toml -j 8 ${record:+--record}

# Hand-off views of both changed levels, read back in the timer
needs=fix_top threads=4 mem=10 expect="PASS handoff_read" step handoff_fix make fix-handoff HANDOFF_THREADS=4

# Project checks of both changed levels and of the patched sources, each writing under
# build/checks_fix. Checks that write the same folder as a partition check come after it.
needs=fix_channel threads=2 mem=4 step fix_checks_gray_channel make fix-checks-gray-channel
needs=fix_channel threads=1 mem=2 step fix_checks_scan make fix-checks-scan
needs=fix_channel threads=1 mem=2 step fix_checks_targets_channel make fix-checks-targets-channel
needs=fix_top,fix_checks_scan threads=4 mem=6 step fix_checks_scan_top make fix-checks-scan-top SCAN_TOP_THREADS=4
needs=fix_checks_scan_top threads=4 mem=10 step fix_checks_flat_timing make fix-checks-flat-timing FLAT_THREADS=4
needs=fix_top,fix_checks_gray_channel threads=2 mem=6 step fix_checks_gray_top make fix-checks-gray-top
needs=fix_top,fix_checks_targets_channel threads=1 mem=3 step fix_checks_targets_top make fix-checks-targets-top
needs=fix_top threads=8 mem=12 expect="PASS hold_classes" step fix_checks_hold_classes \
    make fix-checks-hold-classes HOLD_THREADS=2
needs=fix_sources threads=2 mem=3 step fix_checks_four_state make fix-checks-four-state
needs=fix_sources threads=1 mem=3 expect="DRIFT PASS" step fix_drift make fix-drift
needs=fix_sources threads=1 mem=2 expect="PASS probe_bench:" step fix_probe_bench make fix-probe-bench

# Release 1.3's top and the unchanged partition, replaced by the fix: their whole sign-off,
# hand-off and checks, only with REPLACED=1. Release 1.3's own release run is recorded.
replaced_step=1 needs=channel threads=6 mem=10 expect="SIGNOFF PASS" step signoff_channel \
    signoff run signoff/read_channel.toml -j 6 ${record:+--record}
replaced_step=1 needs=recovery,signoff_channel threads=8 mem=22 expect="SIGNOFF PASS" step signoff_recovery \
    signoff run signoff/forktail_recovery.toml -j 8 ${record:+--record}
replaced_step=1 needs=recovery,handoff_channel threads=4 mem=10 expect="PASS handoff_read" step handoff_recovery \
    make recovery-handoff HANDOFF_THREADS=4
replaced_step=1 needs=channel threads=2 mem=4 step checks_gray_channel make checks-gray
replaced_step=1 needs=channel threads=1 mem=2 step checks_scan make checks-scan
replaced_step=1 needs=handoff_channel threads=1 mem=2 step checks_targets_channel make checks-targets
replaced_step=1 needs=recovery threads=4 mem=6 step recovery_checks_scan_top make recovery-checks-scan-top SCAN_TOP_THREADS=4
replaced_step=1 needs=recovery_checks_scan_top threads=4 mem=10 step recovery_checks_flat_timing \
    make recovery-checks-flat-timing FLAT_THREADS=4
replaced_step=1 needs=recovery threads=2 mem=6 step recovery_checks_gray make recovery-checks-gray
replaced_step=1 needs=recovery threads=1 mem=3 step recovery_checks_targets make recovery-checks-targets
replaced_step=1 needs=recovery threads=8 mem=12 expect="PASS hold_classes" step recovery_checks_hold_classes \
    make recovery-checks-hold-classes HOLD_THREADS=2
replaced_step=1 needs=eco_sources threads=2 mem=3 step eco_checks_four_state make eco-checks-four-state ECO_FOUR_STATE_THREADS=2
replaced_step=1 needs=eco_sources threads=1 mem=3 expect="DRIFT PASS" step eco_drift make eco-drift

# Release 1.2's top, replaced by the recovery: its whole sign-off, hand-off and checks,
# only with REPLACED=1. Its own release run is recorded (release 1.2).
replaced_step=1 needs=eco,signoff_channel threads=8 mem=22 expect="SIGNOFF PASS" step signoff_eco \
    signoff run signoff/forktail_eco.toml -j 8 ${record:+--record}
replaced_step=1 needs=eco,handoff_channel threads=4 mem=10 expect="PASS handoff_read" step handoff_eco \
    make eco-handoff HANDOFF_THREADS=4
replaced_step=1 needs=eco threads=4 mem=6 step eco_checks_scan_top make eco-checks-scan-top SCAN_TOP_THREADS=4
replaced_step=1 needs=eco threads=1 mem=3 step eco_checks_targets make eco-checks-targets
replaced_step=1 needs=eco_checks_scan_top threads=4 mem=10 step eco_checks_flat_timing \
    make eco-checks-flat-timing FLAT_THREADS=4
replaced_step=1 needs=eco threads=2 mem=6 step eco_checks_gray make eco-checks-gray
replaced_step=1 needs=eco threads=8 mem=12 expect="PASS hold_classes" step eco_checks_hold_classes \
    make eco-checks-hold-classes HOLD_THREADS=2

# Release 1.1's top, replaced by the ECO: its views, whole sign-off and checks,
# only with REPLACED=1. Its own release run is recorded (release 1.1). Checks that
# write the same folder under build/checks as a partition check come after it.
replaced_step=1 needs=top threads=4 mem=4 step handoff_top make handoff-top HANDOFF_THREADS=4
replaced_step=1 needs=handoff_top threads=4 mem=10 expect="PASS handoff_read" step handoff_read \
    make handoff-check HANDOFF_THREADS=4
replaced_step=1 needs=top,signoff_channel threads=8 mem=22 expect="SIGNOFF PASS" step signoff_top \
    signoff run signoff/forktail.toml -j 8 ${record:+--record}
replaced_step=1 needs=top,checks_gray_channel threads=2 mem=6 step checks_gray_top make checks-gray GRAY_LEVEL=top
replaced_step=1 needs=top,checks_scan threads=4 mem=6 step checks_scan_top make checks-scan-top SCAN_TOP_THREADS=4
replaced_step=1 threads=2 mem=3 step checks_four_state make checks-four-state
replaced_step=1 needs=checks_targets_channel,top threads=1 mem=3 step checks_targets_top \
    make checks-targets TARGETS_DEF=$top_results/6_final.def
replaced_step=1 needs=checks_scan_top threads=4 mem=10 step checks_flat_timing make checks-flat-timing FLAT_THREADS=4
replaced_step=1 needs=top threads=8 mem=12 expect="PASS hold_classes" step checks_hold_classes \
    make checks-hold-classes HOLD_THREADS=2
replaced_step=1 threads=1 mem=3 expect="DRIFT PASS" step drift make drift

if [ "$dry_run" -eq 1 ]; then
    index=0
    for name in "${names[@]}"; do
        index=$((index + 1))
        echo "signoff: $index. $name: ${command_of[$name]} [${threads_of[$name]} threads, ${memory_of[$name]} GB]${needs_of[$name]:+ (after ${needs_of[$name]//,/ and })}"
    done
    for name in "${left_out[@]}"; do
        echo "signoff: left out without REPLACED=1: $name"
    done
    echo "signoff: dry run, ${#names[@]} steps listed and none run, on $cores cores and $memory GB"
    exit 0
fi

mkdir -p "$out/logs"
rm -f "$out/summary.txt" "$out"/logs/*
echo "signoff: ${#names[@]} steps on $cores cores and $memory GB, stages on $build_threads threads"
if [ ${#left_out[@]} -gt 0 ]; then
    echo "signoff: left out without REPLACED=1: ${left_out[*]}"
fi

# Judge a finished step by its exit status and, where expect is set, by the last
# line that begins with the expected verdict's first word
judge() {
    local name=$1
    local status=$2
    local log=$out/logs/$name.log
    result[$name]=PASS
    detail[$name]="exit $status"
    if [ -n "${expect_of[$name]}" ]; then
        local verdict
        verdict=$(grep -E "^${expect_of[$name]%% *} " "$log" | tail -1)
        detail[$name]="exit $status, ${verdict:-no verdict line}"
        if [[ "$verdict" != "${expect_of[$name]}" && "$verdict" != "${expect_of[$name]} "* ]]; then
            result[$name]=FAIL
        fi
    fi
    if [ "$status" -ne 0 ]; then
        result[$name]=FAIL
    fi
    detail[$name]=${detail[$name]:0:90}
    local kb
    kb=$(awk '/^peak_rss_kb / {print $2}' "$out/logs/$name.time" 2>/dev/null)
    if [ -n "$kb" ]; then
        peak[$name]=$(awk -v kb="$kb" 'BEGIN {printf "%.1f", kb / 1048576}')
    fi
    echo "signoff: $name ${result[$name]} in ${seconds[$name]} s (${detail[$name]}), peak ${peak[$name]} GB"
    if [ "${result[$name]}" = FAIL ]; then
        tail -20 "$log" | sed 's/^/    /'
    fi
}

# Each step's peak memory, where GNU time is installed
measured=1
if [ ! -x /usr/bin/time ]; then
    measured=0
    echo "signoff: /usr/bin/time is not installed, so the steps' peak memory is not measured"
fi

# Schedule: start what is ready and fits, then wait for any running step to end
running=0
used_threads=0
used_memory=0
begin=$SECONDS
while :; do
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        ready=1
        blocked=
        for need in ${needs_of[$name]//,/ }; do
            case "${state[$need]}" in
                done) [ "${result[$need]}" = PASS ] || blocked=$need ;;
                *) ready=0 ;;
            esac
        done
        if [ -n "$blocked" ]; then
            state[$name]=done
            result[$name]=FAIL
            detail[$name]="not run, $blocked did not pass"
            echo "signoff: $name FAIL, not run because $blocked did not pass"
            continue
        fi
        [ "$ready" -eq 1 ] || continue
        if [ "$running" -gt 0 ] && { [ $((used_threads + threads_of[$name])) -gt "$cores" ] ||
            [ $((used_memory + memory_of[$name])) -gt "$memory" ]; }; then
            continue
        fi
        echo "signoff: $name started at $((SECONDS - begin)) s: ${command_of[$name]}"
        timer=()
        if [ "$measured" -eq 1 ]; then
            timer=(/usr/bin/time -f "peak_rss_kb %M" -o "$out/logs/$name.time")
        fi
        "${timer[@]}" bash -c "${command_of[$name]}" > "$out/logs/$name.log" 2>&1 &
        pid_name[$!]=$name
        started[$name]=$SECONDS
        state[$name]=running
        running=$((running + 1))
        used_threads=$((used_threads + threads_of[$name]))
        used_memory=$((used_memory + memory_of[$name]))
    done
    [ "$running" -gt 0 ] || break
    finished=
    wait -n -p finished
    status=$?
    name=${pid_name[$finished]:-}
    if [ -z "$name" ]; then
        echo "signoff: an unknown process $finished ended"
        continue
    fi
    seconds[$name]=$((SECONDS - started[$name]))
    state[$name]=done
    running=$((running - 1))
    used_threads=$((used_threads - threads_of[$name]))
    used_memory=$((used_memory - memory_of[$name]))
    judge "$name" "$status"
done

# Summary
passed=0
failed=0
for name in "${names[@]}"; do
    if [ "${result[$name]:-}" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        if [ -z "${result[$name]:-}" ]; then
            result[$name]=FAIL
            detail[$name]="never started"
        fi
    fi
done
{
    echo "signoff: summary, $((SECONDS - begin)) s on $cores cores, stages on $build_threads threads"
    printf '  %-24s %-4s %6s %6s %7s  %s\n' step verdict start time peak_GB detail
    for name in "${names[@]}"; do
        printf '  %-24s %-4s %6s %6s %7s  %s\n' "$name" "${result[$name]}" \
            "$([ -n "${started[$name]:-}" ] && echo $((started[$name] - begin)) || echo -)" \
            "${seconds[$name]}" "${peak[$name]}" "${detail[$name]}"
    done
    if [ ${#left_out[@]} -gt 0 ]; then
        echo "  left out without REPLACED=1: ${left_out[*]}"
    fi
    echo "$passed passed, $failed failed"
} | tee "$out/summary.txt"
[ "$failed" -eq 0 ]
