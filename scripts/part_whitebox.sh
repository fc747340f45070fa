#!/usr/bin/env bash
# Partition bank-traffic test
#
# Sign-off does not run this test, because its benches may not reach inside the design.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell

usage() {
    echo "usage: scripts/part_whitebox.sh [--out DIR] [--jobs N] [--run-timeout S]"
    echo "  --out          build folder (default build/part_whitebox)"
    echo "  --jobs         runs side by side, and Verilator's build threads (default 4)"
    echo "  --run-timeout  seconds a run may take (default 300)"
}

fail() {
    echo "part_whitebox: FAILED: $*" >&2
    exit 1
}

out=$root/build/part_whitebox
jobs=4
run_timeout=300
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$(realpath -m "${2:?}"); shift 2 ;;
        --jobs) jobs=${2:?}; shift 2 ;;
        --run-timeout) run_timeout=${2:?}; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage >&2; fail "unknown argument $1" ;;
    esac
done
cd "$root"

for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in tb/wge_part_tb.sv tb/wge_part_whitebox_tb.sv signoff/wge_part.toml designs/wge_part.json \
        rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v; do
    [ -f "$file" ] || fail "no file $file"
done
[ -d "$kit_models" ] || fail "no kit cell models in $kit_models"
rm -rf "$out"
mkdir -p "$out/logs"

# The partition's RTL files, the runs of the partition testbench and the clock period
python3 - signoff/wge_part.toml designs/wge_part.json "$out/rtl.txt" > "$out/runs.txt" <<'EOF' || fail "cannot read the runs"
import glob, json, sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
benches = [b for b in config.get("extra_bench", []) if b.get("top") == "wge_part_tb"]
if len(benches) != 1 or not benches[0].get("plusargs"):
    sys.exit("no extra bench wge_part_tb with plusargs")
design = json.load(open(sys.argv[2]))
period = [c["period_ns"] for c in design["clocks"] if c["port"] == "clk"]
if len(period) != 1:
    sys.exit("no clk period")
files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"no file matches {pattern}")
    files += matches
with open(sys.argv[3], "w") as listing:
    listing.write("\n".join(files) + "\n")
for plusargs in benches[0]["plusargs"]:
    print(f"{plusargs} +period_ns={period[0]}")
EOF
runs=$(wc -l < "$out/runs.txt")
[ "$runs" -gt 0 ] || fail "no runs"
mapfile -t rtl < "$out/rtl.txt"
echo "part_whitebox: ${#rtl[@]} RTL files, $runs runs"

# Kit cell models for the clock gates, and the build
python3 tb/gate/kit_cells.py --models "$kit_models" $(printf -- '--netlist %s ' "${rtl[@]}") --out "$out/cells.v" \
    || fail "cannot write the cell models"
echo "part_whitebox: $(verilator --version)"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Irtl --top-module wge_part_whitebox_tb --Mdir "$out/obj" -o bench -j "$jobs" \
        tb/wge_part_tb.sv tb/wge_part_whitebox_tb.sv "${rtl[@]}" rtl/models/fakeregfile_*.v \
        "$out/cells.v" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "the build failed (log $out/build.log)"
fi
[ -x "$out/obj/bench" ] || fail "no bench binary"
echo "part_whitebox: built"

# Run
one_run() {
    local index=$1 args=$2 status=0 log
    log=$out/logs/run$index.log
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$out/obj/bench" $args > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && [ "$(grep -v '^- ' "$log" | tail -1)" = "WHITEBOX PASS" ] \
            && ! grep -qE "BENCH FAIL|WHITEBOX FAIL|%Error" "$log"; then
        echo "pass  run$index  $args  ($(grep -m 1 -E 'every bank read [0-9]+ times' "$log" | sed 's/^cycle [0-9]*: //'))" > "$out/logs/run$index.result"
    else
        {
            echo "FAIL  run$index  $args  (exit $status, log $log)"
            grep -m 2 -E "BENCH FAIL|WHITEBOX FAIL|%Error" "$log" | sed 's/^/        /' || true
        } > "$out/logs/run$index.result"
    fi
}
export -f one_run
export out run_timeout
nl -ba -w1 -s'|' "$out/runs.txt" | xargs -d '\n' -P "$jobs" -I{} bash -c 'one_run "${1%%|*}" "${1#*|}"' _ {} \
    || fail "a run could not be started"

index=0
while read -r plusargs; do
    index=$((index + 1))
    if [ -f "$out/logs/run$index.result" ]; then
        cat "$out/logs/run$index.result"
    else
        echo "MISSING  run$index  $plusargs  (no result)"
    fi
done < "$out/runs.txt" | tee "$out/results.txt"
passed=$(grep -c "^pass " "$out/results.txt" || true)
reported=$(grep -cE "^(pass|FAIL) " "$out/results.txt" || true)
[ "$reported" -eq "$runs" ] || fail "$reported of $runs runs reported"
[ "$passed" -eq "$runs" ] || fail "$passed of $runs runs passed"
echo "part_whitebox: $passed of $runs runs passed"
