#!/bin/bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:?NETLIST names the routed netlist}
out=${OUT_DIR:-build/checks/scan}
simulate=${SIMULATE:?SIMULATE names the simulator command}
mkdir -p "$out"

fail() {
    echo "scan_shift: $*"
    echo "FAIL scan_shift: $netlist"
    exit 1
}

# Build cell models from the Liberty functions. Clock gates have none there.
echo "scan_shift: cell models from $(wc -w <<< "${LIBS:?LIBS names the Liberty files}") Liberty files"
commands=""
for lib in $LIBS; do
    commands+="read_liberty -ignore_miss_func -overwrite $lib; "
done
yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" > /dev/null \
    || fail "Liberty models failed, see $out/cells.log"

# Write a clock gate model for each gate cell: the enable is latched while the clock is low
: > "$out/clock_gates.v"
for cell in $(grep -oE '^\s*ICG\w+' "$netlist" | sort -u); do
    cat >> "$out/clock_gates.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(*) if (!CLK) enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
EOF
done

# Check that every cell of the netlist has a model
missing=$(comm -23 <(grep -oE '^\s*\w+_ASAP7_75t_\w+' "$netlist" | tr -d ' ' | sort -u) \
    <(grep -hoE '^module \w+' "$out/cells.v" "$out/clock_gates.v" | cut -d' ' -f2 | sort -u))
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# Count the scan flops
flops=$(grep -cE '^\s*SDF\w+ ' "$netlist")
echo "scan_shift: $netlist holds $flops scan flops"

# Run the bench
printf '%s\n' "$out/cells.v" "$out/clock_gates.v" "$netlist" tests/scan/scan_shift_tb.v > "$out/files.f"
echo "scan_shift: simulating, log in $out/sim.log"
$simulate -f "$out/files.f" --top scan_shift_tb +flops=$flops > "$out/sim.log" 2>&1
status=$?
grep '^scan_shift:' "$out/sim.log"
[ $status -eq 0 ] || fail "the simulator ended with $status"
grep -q '^scan_shift: PASS' "$out/sim.log" || fail "the bench did not pass"
echo "PASS scan_shift: $netlist"
