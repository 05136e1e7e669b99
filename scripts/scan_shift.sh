#!/bin/bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:?NETLIST names the routed netlist}
partition=${PARTITION_NETLIST:-}
bench=${BENCH:-tests/scan/scan_shift_tb.v}
out=${OUT_DIR:-build/checks/scan}
simulate=${SIMULATE:?SIMULATE names the simulator command}
mkdir -p "$out"

fail() {
    echo "scan_shift: $*"
    echo "FAIL scan_shift: $netlist"
    exit 1
}

netlists=("$netlist")
[ -z "$partition" ] || netlists=("$partition" "$netlist")
for file in "${netlists[@]}" "$bench"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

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
for cell in $(grep -hoE '^\s*ICG\w+' "${netlists[@]}" | sort -u); do
    cat >> "$out/clock_gates.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(*) if (!CLK) enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
EOF
done

# Check that every instance has a model. Macros without a Liberty function
# (the register files) take the project's own models from tb/models.
defined=$(grep -hoE '^module \w+' "$out/cells.v" "$out/clock_gates.v" ${partition:+"$partition"} | cut -d' ' -f2 | sort -u)
masters=$(grep -hoE '^\s*\w+\s+(\\\S+|\w+)\s*\(' "${netlists[@]}" | awk '$1 != "module" { print $1 }' | sort -u)
models=()
missing=""
for cell in $(comm -23 <(echo "$masters") <(echo "$defined")); do
    if [ -f "tb/models/$cell.v" ]; then
        models+=("tb/models/$cell.v")
    else
        missing+=" $cell"
    fi
done
[ -z "$missing" ] || fail "no model for$missing"
[ ${#models[@]} -eq 0 ] || echo "scan_shift: $(echo ${models[@]##*/}) from tb/models"

# Count the scan flops. Under a top, follow every chain through the netlists
# and hand the bench each chain's length and polarity.
plusargs=()
defines=()
if [ -z "$partition" ]; then
    flops=$(grep -cE '^\s*SDF\w+ ' "$netlist")
    echo "scan_shift: $netlist holds $flops scan flops"
else
    ${PYTHON:-python3} - "$out/chains.txt" "$partition" "$netlist" <<'EOF' || fail "the chains do not trace, see above"
import re
import sys

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|\S")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def span_indexes(span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# Read the one module of a router netlist, every pin connection as a list of bit nets
def parse(path):
    tokens = [token for token in token_pattern.findall(open(path).read()) if not token.startswith("//")]
    module = {"ports": {}, "ranges": {}, "instances": {}}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            return ["constant"] * int(token.split("'")[0])
        base = name(token)
        if tokens[position] == "[":
            take()
            index = take()
            take()
            return [f"{base}[{index}]"]
        if base in module["ranges"]:
            return [f"{base}[{index}]" for index in span_indexes(module["ranges"][base])]
        return [base]

    assigns = 0
    while position < len(tokens):
        token = take()
        if token == "module":
            module["name"] = name(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
                span = (msb, lsb)
            while True:
                base = name(take())
                if span:
                    module["ranges"][base] = span
                if token != "wire":
                    module["ports"][base] = token
                if take() == ";":
                    break
        elif token == "assign":
            target = expression()
            take()
            source = expression()
            take()
            module["instances"][f"assign {assigns}"] = ("assign", {"A": source, "Y": target})
            assigns += 1
        elif token == "endmodule":
            break
        else:
            master = token
            instance = name(take())
            take()
            pins = {}
            while tokens[position] != ")":
                take()
                pin = name(take())
                take()
                pins[pin] = [] if tokens[position] == ")" else expression()
                take()
                if tokens[position] == ",":
                    take()
            take()
            take()
            module["instances"][instance] = (master, pins)
    return module


# Follow each chain from scan_in[n] to scan_out[n] through buffers, inverters,
# scan flops and the chains of partition instances
def trace(module, blocks):
    loads = {}
    for instance, (master, pins) in module["instances"].items():
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                loads.setdefault(net, []).append((instance, pin, position))
    outputs = {f"scan_out[{index}]" for index in span_indexes(module["ranges"]["scan_out"])}

    def endpoints(start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen or net == "constant":
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, inverted, None))
            for instance, pin, position in loads.get(net, []):
                master, pins = module["instances"][instance]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, inverted, None))
                elif re.match(r"(BUF|HB|assign)", master) and pin == "A":
                    pending += [(output, inverted) for output in pins.get("Y", [])]
                elif master.startswith("INV") and pin == "A":
                    pending += [(output, inverted ^ 1) for output in pins.get("Y", [])]
                elif master in blocks and pin == "scan_in":
                    found.append(("block", instance, inverted, position))
        return found

    visited = set()
    chains = []
    for chain in sorted(span_indexes(module["ranges"]["scan_in"])):
        net = f"scan_in[{chain}]"
        flops = inverted = 0
        passes = []
        while True:
            found = endpoints(net)
            if len(found) != 1:
                what = "ends" if not found else f"forks to {len(found)} loads"
                fail(f"{module['name']} chain {chain} {what} at net {net} after {flops} flops")
            kind, target, inversion, position = found[0]
            inverted ^= inversion
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    fail(f"{module['name']} chain {chain} leaves at {target}")
                break
            key = target if kind == "flop" else (target, position)
            if key in visited:
                fail(f"{module['name']} chain {chain} meets {target} a second time")
            visited.add(key)
            master, pins = module["instances"][target]
            if kind == "flop":
                flops += 1
                inverted ^= 1
                net = (pins.get("QN") or ["open"])[0]
            else:
                block, block_chains = blocks[master]
                indexes = span_indexes(block["ranges"]["scan_in"])
                if len(pins["scan_in"]) != len(indexes) or len(pins.get("scan_out", [])) != len(indexes):
                    fail(f"{target} has {len(pins['scan_in'])} scan inputs, its module {len(indexes)}")
                index = indexes[position]
                flops += block_chains[index][0]
                inverted ^= block_chains[index][1]
                passes.append((target, index))
                net = pins["scan_out"][span_indexes(block["ranges"]["scan_out"]).index(index)]
        chains.append((chain, flops, inverted, passes))

    # Check that every scan flop sits on a chain
    idle = [instance for instance, (master, _) in module["instances"].items()
            if master.startswith("SDF") and instance not in visited]
    if idle:
        fail(f"{len(idle)} scan flops of {module['name']} on no chain, {idle[0]} among them")
    return chains


chain_file, partition_path, top_path = sys.argv[1:4]
partition = parse(partition_path)
partition_chains = {chain: (flops, inverted) for chain, flops, inverted, _ in trace(partition, {})}
print(f"scan_shift: {partition['name']} chains of "
      f"{', '.join(str(flops) for flops, _ in partition_chains.values())} flops")

top = parse(top_path)
chains = trace(top, {partition["name"]: (partition, partition_chains)})

# Check that top chain 6c+k passes chain k of the c-th partition instance, and
# that the chains after the partitions' hold the top's own flops alone
instances = sorted(instance for instance, (master, _) in top["instances"].items() if master == partition["name"])
per_block = len(partition_chains)
for chain, _, _, passes in chains:
    expected = [(instances[chain // per_block], chain % per_block)] if chain < per_block * len(instances) else []
    if passes != expected:
        fail(f"{top['name']} chain {chain} passes {passes or 'no partition'}, expected {expected or 'none'}")

with open(chain_file, "w") as output:
    for chain, flops, inverted, _ in chains:
        output.write(f"{chain} {flops} {inverted}\n")
own = sum(1 for master, _ in top["instances"].values() if master.startswith("SDF"))
print(f"scan_shift: {top['name']} chains traced through {len(instances)} partitions, "
      f"{own} own scan flops and {sum(flops for _, flops, _, _ in chains)} in all")
EOF
    module=$(grep -m1 -oE '^module \w+' "$partition" | cut -d' ' -f2)
    instances=$(grep -cE "^\s*$module " "$netlist")
    flops=$(( $(grep -cE '^\s*SDF\w+ ' "$netlist") + instances * $(grep -cE '^\s*SDF\w+ ' "$partition") ))
    echo "scan_shift: $netlist holds $flops scan flops with its $instances instances of $module"
    plusargs+=("+chains=$out/chains.txt")

    # Size the bench's scan ports to the traced chains
    echo "\`define SCAN_CHAINS $(wc -l < "$out/chains.txt")" > "$out/scan_chains.v"
    defines=("$out/scan_chains.v")
fi

# Run the bench
printf '%s\n' "$out/cells.v" "$out/clock_gates.v" "${models[@]}" "${netlists[@]}" "${defines[@]}" "$bench" > "$out/files.f"
echo "scan_shift: simulating, log in $out/sim.log"
$simulate -f "$out/files.f" --top "$(basename "$bench" .v)" +flops=$flops "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep '^scan_shift:' "$out/sim.log"
[ $status -eq 0 ] || fail "the simulator ended with $status"
grep -q '^scan_shift: PASS' "$out/sim.log" || fail "the bench did not pass"
echo "PASS scan_shift: $netlist"
