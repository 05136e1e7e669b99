#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one step and keep its log
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $((SECONDS - start)) s"
        tail -25 "build/ci/$name.log"
    fi
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" "build/ci/$name.log" | tail -12
}

# Sign-off's function checks on the RTL, each level
step bench_channel signoff run signoff/read_channel.toml --only lock,design,bench --out build/ci/signoff_bench_channel
step bench_top signoff run signoff/forktail.toml --only lock,design,bench --out build/ci/signoff_bench_top

# The partition through global placement, its floorplan check and equivalence
step place_channel make channel-place
step check_channel make channel-check
step equivalence_channel make channel-eqcheck
step early_channel signoff run signoff/read_channel.toml --early build/channel/placed.def --out build/ci/signoff_early_channel
step views_channel make channel-place-views

# The top's synthesized netlist against its constraints, the partition by its placed views
placed_views=build/channel/place_views
step synth_top make top-synth CHANNEL_SLOW_LIB="$PWD/$placed_views/read_channel_slow.lib"
step views_top make top-views
step early_top signoff run signoff/forktail.toml --early build/top/synth/forktail.v -D channel_views=$placed_views --out build/ci/signoff_early_top

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
