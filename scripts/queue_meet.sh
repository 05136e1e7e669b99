#!/bin/bash
# Queue-meet run

set -u
cd "$(dirname "$0")/.."
root=$PWD
build=$root/build/queue_meet
threads=2
start=$SECONDS

# List the design files in build order
mapfile -t design_files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/designs/forktail.json")
sources=("$root"/tb/models/*.v "${design_files[@]/#/$root/}" "$root/tb/forktail_tb.sv")

# Build the bench
echo "queue meet: building in $build"
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD --top-module forktail_tb -j "$threads" -I"$root/tb" \
        --Mdir "$build/obj" -o forktail_tb "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "queue meet: build failed after $((SECONDS - start)) s, see $build/build.log"
    echo "QUEUE_MEET FAIL"
    exit 1
fi
echo "queue meet: built in $((SECONDS - start)) s"

# Run two channels at full rate into crossing queue orders
log=$build/run.log
echo "queue meet: running, log in $log"
run_start=$SECONDS
"$build/obj/forktail_tb" +test=queue_meet +period_ns=1.0 "$@" 2>&1 | tee "$log" | grep -E '^(BENCH|\[[0-9]+\] queue meet:)'
status=${PIPESTATUS[0]}
echo "queue meet: simulation took $((SECONDS - run_start)) s"

# Judge the run
if [ "$status" -ne 0 ]; then
    echo "queue meet: simulator exited with $status"
    verdict="QUEUE_MEET FAIL"
elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict="QUEUE_MEET PASS"
else
    verdict="QUEUE_MEET FAIL"
fi
echo "$verdict"
[ "$verdict" = "QUEUE_MEET PASS" ]
