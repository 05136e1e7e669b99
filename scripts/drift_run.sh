#!/bin/bash
# Drifting-phase run

set -u
netlist=${DRIFT_NETLIST:+$(realpath -m "$DRIFT_NETLIST")}
rtl=${DRIFT_RTL:+$(realpath -m "$DRIFT_RTL")}
bench=${DRIFT_BENCH:+$(realpath -m "$DRIFT_BENCH")}
build=${DRIFT_BUILD:+$(realpath -m "$DRIFT_BUILD")}
cd "$(dirname "$0")/.."
root=$PWD

# Take the RTL and bench from DRIFT_TREE, another checkout, when it is set.
# DRIFT_RTL and DRIFT_BENCH name other folders for them, such as a patched copy,
# and DRIFT_BUILD another build folder.
tree=${DRIFT_TREE:-$root}
rtl=${rtl:-$tree/rtl}
bench=${bench:-$tree/tb}
threads=2
start=$SECONDS

# Take the four partitions from a routed netlist when DRIFT_NETLIST is set
# The netlist starts from zeros, as the RTL does, because the monitor checks from the first
# cycle, before the core reset has reached the partitions. A random start can be had with
# +verilator+rand+reset+2 on the command line.
build_options=()
if [ -n "$netlist" ]; then
    build=${build:-$root/build/drift_netlist}
    threads=4
    build_options=(--x-initial unique --x-assign unique -Wno-SPECIFYIGN)
fi
build=${build:-$root/build/drift}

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
sources=("$bench"/models/*.v "${design_files[@]/#rtl\//$rtl/}" "$bench/forktail_tb.sv" "$root/tests/drift/drift_tb.sv")

# Build the bench
echo "drift: building from $tree in $build"
if [ "$rtl" != "$tree/rtl" ] || [ "$bench" != "$tree/tb" ]; then
    echo "drift: RTL from $rtl, bench from $bench"
fi
mkdir -p "$build"
if [ -z "$netlist" ]; then
    echo "drift: partitions from RTL"
else
    if [ ! -f "$netlist" ]; then
        echo "drift: no netlist at $netlist"
        echo "DRIFT FAIL"
        exit 1
    fi
    echo "drift: partitions from netlist $netlist, md5 $(md5sum < "$netlist" | cut -d' ' -f1)"

    # Drop the partition RTL, with the synchronizer that only the partition uses
    mapfile -t design_files < <(printf '%s\n' "${design_files[@]}" | grep -v -e '^rtl/channel/' -e '^rtl/cells/sync_cell\.v$')

    # Write the netlist's missing cell models and the sector register taps
    cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    if ! python3 - "$netlist" "$build" "$cells" "$bench"/models/*.v "$root/tests/drift/sequential_cells.v" <<'EOF'
import glob, os, re, sys

netlist, build, cells = sys.argv[1:4]
text = open(netlist).read()

# Collect the models, own ones ahead of the kit's
own = {}
for path in sys.argv[4:]:
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", open(path).read(), re.M | re.S):
        own.setdefault(match.group(1), match.group(0))
kit = {}
for path in sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*.v"))):
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", open(path).read(), re.M | re.S):
        kit.setdefault(match.group(1), match.group(0))

# List the netlist's cell instances
module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
instances = [found for found in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
             if found[0] not in ("module", "input", "output", "inout", "wire", "assign")]

# Take other threshold voltages from the RVT model of the same cell
# A kit model built on edge tables is refused, because the simulator runs such a table
# as blocking assignments and registers in a row can then pass a value on at one edge.
renamed = []
refused = []
for cell in sorted({found[0] for found in instances}):
    if cell in own:
        continue
    twin = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
    model = own.get(twin) or kit.get(twin)
    if model is None or (twin not in own and "altos_" in model):
        refused.append(cell)
    elif cell != twin:
        renamed.append(re.sub(r"\b%s\b" % twin, cell, model, count=1))
if refused:
    sys.exit("drift: no usable model for " + " ".join(refused))
with open(os.path.join(build, "threshold_cells.v"), "w") as handle:
    handle.write("`timescale 1ns/10ps\n\n" + "\n\n".join(renamed) + "\n")

# Find the register output of every sector register bit
taps = {}
for cell, name, body in instances:
    register = name.lstrip("\\").split("$")[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    if register.startswith("u_deskew.read_") and ("QN" in pins or "Q" in pins):
        net = pins.get("QN", pins.get("Q"))
        taps[register] = ("~" if "QN" in pins else "") + net + (" " if net.startswith("\\") else "")

def concatenate(register, width):
    names = [register] if width == 0 else ["%s[%d]" % (register, bit) for bit in reversed(range(width))]
    absent = [name for name in names if "u_deskew." + name not in taps]
    if absent:
        sys.exit("drift: no register in the netlist for u_deskew." + absent[0])
    return "{" + ", ".join(taps["u_deskew." + name] for name in names) + "}"

# Bind the taps in as u_deskew, where the monitor reads the RTL's sector register
with open(os.path.join(build, "deskew_taps.sv"), "w") as handle:
    handle.write("module drift_deskew_taps (\n"
                 "    input wire         read_valid,\n"
                 "    input wire [1:0]   read_queue,\n"
                 "    input wire [5:0]   read_position,\n"
                 "    input wire [255:0] read_sector\n"
                 ");\nendmodule\n\n")
    handle.write("bind %s drift_deskew_taps u_deskew (\n" % module)
    handle.write("    .read_valid    (%s),\n" % concatenate("read_valid", 0))
    handle.write("    .read_queue    (%s),\n" % concatenate("read_queue", 2))
    handle.write("    .read_position (%s),\n" % concatenate("read_position", 6))
    handle.write("    .read_sector   (%s)\n);\n" % concatenate("read_sector", 256))
print("drift: %d cells in the netlist, %d models renamed from RVT, %d sector register taps"
      % (len(instances), len(renamed), len(taps)))
EOF
    then
        echo "drift: could not prepare the netlist"
        echo "DRIFT FAIL"
        exit 1
    fi

    # List the own models ahead of the kit's, because the simulator keeps the first module of a name
    sources=("$bench"/models/*.v "$root/tests/drift/sequential_cells.v" "$cells"/asap7sc7p5t_*.v
             "$build/threshold_cells.v" "${design_files[@]/#rtl\//$rtl/}" "$netlist" "$build/deskew_taps.sv"
             "$bench/forktail_tb.sv" "$root/tests/drift/drift_tb.sv")
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD "${build_options[@]}" --top-module drift_tb -j "$threads" -I"$bench" \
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
