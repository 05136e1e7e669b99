#!/bin/bash
# Bench runs with the internal probes

# Sign-off's bench sees the ports alone (FORKTAIL_PORTS_ONLY). This runs the same bench on the
# RTL of a design with the probes in, so that the Gray pointer check watches every run: each
# run of the design's list, and the runs that need the probes, given after the design.

set -uo pipefail
cd "$(dirname "$0")/.."

simulate=${SIMULATE:?SIMULATE names the simulator command}
design=${DESIGN:?DESIGN names the design description}
out=${OUT_DIR:-build/checks/probe_bench}
extra_runs=${EXTRA_RUNS:-}
mkdir -p "$out"
rm -f "$out"/*.log

fail() {
    echo "probe_bench: $*"
    echo "FAIL probe_bench: $design"
    exit 1
}

# List the RTL, the models and the bench of the design
${PYTHON:-python3} - "$design" > "$out/files.f" <<'EOF' || fail "cannot read $design"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = [name for name in bench["files"] if not name.endswith("_tb.sv")]
for name in design["files"] + [name for name in files if name not in design["files"]]:
    print(name)
for folder in bench["inc"]:
    print(f"+incdir+{folder}")
for name in bench["files"]:
    if name.endswith("_tb.sv"):
        print(name)
EOF
for folder in $(${PYTHON:-python3} -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design"); do
    ls "$folder"/models/*.v >> "$out/files.f" 2>/dev/null
done
${PYTHON:-python3} -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$out/runs.txt"
for run in $extra_runs; do
    echo "${run//:/ }" >> "$out/runs.txt"
done

# Run each line of the list
failed=0
index=0
while read -r line; do
    index=$((index + 1))
    log=$out/run_$index.log
    start=$SECONDS
    $simulate -f "$out/files.f" --top forktail_tb $line > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "probe_bench: $line passed in $((SECONDS - start)) s"
    else
        echo "probe_bench: $line FAILED (exit $status): $(grep -m1 'BENCH FAIL' "$log")"
        failed=$((failed + 1))
    fi
done < "$out/runs.txt"

[ "$index" -gt 0 ] || fail "no runs listed"
[ "$failed" -eq 0 ] || fail "$failed of $index runs failed, logs in $out"
echo "PASS probe_bench: $design, $index runs"
