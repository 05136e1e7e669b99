#!/bin/bash
# Four-state check after reset

set -uo pipefail
cd "$(dirname "$0")/.."

simulate=${SIMULATE:?SIMULATE names the simulator command}
out=${OUT_DIR:-build/checks/four_state}
design=${DESIGN:-designs/forktail.json}
mkdir -p "$out"

fail() {
    echo "four_state: $*"
    echo "FAIL four_state: $design"
    exit 1
}

# List the RTL of the design, the kit-cell models and the bench
echo "four_state: RTL of $design from an unknown start"
${PYTHON:-python3} -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$out/files.f" \
    || fail "cannot read $design"
ls tb/models/*.v >> "$out/files.f"
echo tests/four_state/four_state_tb.v >> "$out/files.f"

# Run the bench
echo "four_state: simulating, log in $out/sim.log"
$simulate -f "$out/files.f" --top four_state_tb > "$out/sim.log" 2>&1
status=$?
grep '^four_state:' "$out/sim.log"
[ $status -eq 0 ] || fail "the simulator ended with $status"
grep -q '^four_state: PASS' "$out/sim.log" || fail "the bench did not pass"
echo "PASS four_state: $design"
