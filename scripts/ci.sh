#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Count a finished step and show its log on failure
finish() {
    local name=$1
    local status=$2
    local seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $seconds s"
        tail -25 "build/ci/$name.log"
    fi
    grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF)" "build/ci/$name.log" | tail -12
}

# Run one step and keep its log
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    finish "$name" $? $((SECONDS - start))
}

# Start a step in the background
start_step() {
    local name=$1
    shift
    echo "ci: $name started"
    "$@" > "build/ci/$name.log" 2>&1 &
}

# Wait for a background step
wait_step() {
    local name=$1
    local pid=$2
    local start=$3
    wait "$pid"
    finish "$name" $? $((SECONDS - start))
}

# Sign-off's function checks, coverage and mutants on the RTL, each level, beside the flow
function_checks=lock,design,bench,coverage,mutants
begin=$SECONDS
start_step function_channel signoff run signoff/read_channel.toml --only $function_checks --out build/ci/signoff_function_channel
channel_pid=$!
start_step function_top signoff run signoff/forktail.toml --only $function_checks --out build/ci/signoff_function_top
top_pid=$!

# The release 1.2 ECO's patched bench on its patched RTL
step eco_sources make eco-sources
start_step bench_eco signoff run signoff/forktail_eco.toml --only lock,design,bench --out build/ci/signoff_bench_eco
eco_pid=$!

# The release 1.4 fix's patched bench on its patched RTL at both levels, and the same bench with
# its internal probes, which watch every Gray pointer step
step fix_sources make fix-sources
start_step bench_fix signoff run signoff/forktail_fix.toml --only lock,design,bench --out build/ci/signoff_bench_fix
fix_pid=$!
start_step bench_fix_channel signoff run signoff/read_channel_fix.toml --only lock,design,bench \
    --out build/ci/signoff_bench_fix_channel
fix_channel_pid=$!
step probe_bench make fix-probe-bench

# The partition through global placement, its floorplan check and equivalence
step place_channel make channel-place
step check_channel make channel-check
step equivalence_channel make channel-equivalence
step early_channel signoff run signoff/read_channel.toml --early build/channel/placed.def --out build/ci/signoff_early_channel
step views_channel make channel-place-views

# The top's synthesized netlist against its constraints, the partition by its placed views
placed_views=build/channel/place_views
step synth_top make top-synth CHANNEL_SLOW_LIB="$PWD/$placed_views/read_channel_slow.lib"
step views_top make top-views
step early_top signoff run signoff/forktail.toml --early build/top/synth/forktail.v -D channel_views=$placed_views --out build/ci/signoff_early_top

# The release run's plan: every step declared, with its needs before it
step release_plan make -n signoff

wait_step function_channel $channel_pid $begin
wait_step function_top $top_pid $begin
wait_step bench_eco $eco_pid $begin
wait_step bench_fix $fix_pid $begin
wait_step bench_fix_channel $fix_channel_pid $begin

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
