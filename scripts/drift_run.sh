#!/bin/bash
# Drifting-phase run

set -u
cd "$(dirname "$0")/.."
root=$PWD

# Take the RTL and bench from DRIFT_TREE, another checkout, when it is set
tree=${DRIFT_TREE:-$root}
build=$root/build/drift
threads=2
start=$SECONDS

# Take the seed and length from the arguments
seed=1
cycles=40000
for argument in "$@"; do
    case $argument in
        +seed=*) seed=${argument#+seed=} ;;
        +cycles=*) cycles=${argument#+cycles=} ;;
    esac
done

# List the design files in build order
mapfile -t design_files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$tree/designs/forktail.json")
sources=("$tree"/tb/models/*.v "${design_files[@]/#/$tree/}" "$tree/tb/forktail_tb.sv" "$root/tests/drift/drift_tb.sv")

# Build the bench
echo "drift: building from $tree in $build"
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD --top-module drift_tb -j "$threads" -I"$tree/tb" \
        --Mdir "$build/obj" -o drift_tb "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "drift: build failed after $((SECONDS - start)) s, see $build/build.log"
    echo "DRIFT FAIL"
    exit 1
fi
echo "drift: built in $((SECONDS - start)) s"

# Run the random test with every recovered clock drifting
# The error limit lets the bench go on past its own failures, so that the run still ends
# with the latency summary and its verdict.
log=$build/run_seed$seed.log
echo "drift: running $cycles cycles with seed $seed, log in $log"
run_start=$SECONDS
"$build/obj/drift_tb" +verilator+seed+"$seed" +verilator+error+limit+1000 +test=random +seed="$seed" \
    +cycles="$cycles" "$@" 2>&1 | tee "$log" | grep -E '^(drift|DRIFT VIOLATION|BENCH|\[[0-9]+\] (drift|random):)'
status=${PIPESTATUS[0]}
echo "drift: simulation took $((SECONDS - run_start)) s, $((SECONDS - start)) s in all"

# Judge the run
verdict=$(grep -E '^DRIFT (PASS|FAIL)$' "$log" | tail -1)
if [ "$status" -ne 0 ]; then
    echo "drift: simulator exited with $status"
    verdict="DRIFT FAIL"
elif [ -z "$verdict" ]; then
    echo "drift: the run ended without a verdict"
    verdict="DRIFT FAIL"
elif ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "drift: the sign-off bench did not pass"
    verdict="DRIFT FAIL"
fi
echo "$verdict"
[ "$verdict" = "DRIFT PASS" ]
