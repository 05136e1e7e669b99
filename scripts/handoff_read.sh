#!/bin/bash
# Hand-off read-back

set -u
cd "$(dirname "$0")/.."

handoff=${HANDOFF:-build/handoff}
logs=${LOGS:-$handoff/logs}
sta=${STA:-sta}
threads=${THREADS:-4}
table=$logs/handoff_read.txt
mkdir -p "$logs"
rm -f "$table"

# Stop at once without the timer
if ! command -v "$sta" > /dev/null; then
    echo "handoff_read: $sta is not on PATH"
    echo "FAIL handoff_read"
    exit 1
fi

# Time one level in one mode, in a session of its own
failed=0
sessions=0
run() {
    local level=$1 mode=$2 slow=$3 fast=$4
    local log=$logs/handoff_read_${level}_$mode.log
    local start=$SECONDS
    sessions=$((sessions + 1))
    echo "handoff_read: $level $mode mode, log in $log"
    LEVEL=$level MODE=$mode VIEWS=$handoff/$level PROJECT_SDC=constraints/$level.$mode.sdc \
    SLOW_LIBS="$slow" FAST_LIBS="$fast" TABLE=$table \
        "$sta" -no_init -no_splash -threads "$threads" -exit scripts/handoff_read.tcl > "$log" 2>&1
    local status=$?
    grep -E "^handoff_read: (problem|and [0-9]+ more|reference pins|parasitics)" "$log" | head -12
    if [ "$status" -ne 0 ] || ! grep -qx "PASS handoff_read: $level $mode" "$log"; then
        failed=$((failed + 1))
        echo "handoff_read: $level $mode failed (exit $status) in $((SECONDS - start)) s"
        grep -qE "^(PASS|FAIL) handoff_read" "$log" || tail -5 "$log"
    else
        echo "handoff_read: $level $mode passed in $((SECONDS - start)) s"
    fi
}

# Partition, then the top with the partition's and the register files' Liberty
channel=$handoff/read_channel/read_channel
for mode in func shift; do
    run read_channel $mode "$SLOW_LIBS" "$FAST_LIBS"
done
for mode in func shift; do
    run forktail $mode "$SLOW_LIBS $MACRO_LIBS ${channel}_slow.lib" "$FAST_LIBS $MACRO_LIBS ${channel}_fast.lib"
done

# Print the table and the verdict. Every session must have added its two rows.
rows=0
[ -f "$table" ] && rows=$(wc -l < "$table")
echo
printf "%-12s %-5s %-6s %10s %10s %10s %10s %10s  %s\n" level mode corner "setup h/o" "setup prj" "hold h/o" "hold prj" "diff ps" verdict
[ -f "$table" ] && cat "$table"
if [ "$rows" -ne $((sessions * 2)) ]; then
    echo "handoff_read: $rows rows for $sessions sessions"
    failed=$((failed + 1))
fi
if [ "$failed" -eq 0 ]; then
    echo "PASS handoff_read"
else
    echo "FAIL handoff_read"
    exit 1
fi
