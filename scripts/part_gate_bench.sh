#!/usr/bin/env bash
# The partition testbench on the partition's final netlist
#
# Sign-off runs the partition testbench only on the RTL (coverage and mutants).
# This script runs its five runs, as signoff/wge_part.toml lists them, on the
# gate-level netlist in Verilator, each from three random starts and from all
# ones, with the kit's cell models and the macros' models.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell

usage() {
    echo "usage: scripts/part_gate_bench.sh [--netlist FILE] [--out DIR] [--jobs N] [--run-timeout S]"
    echo "  --netlist      the partition's netlist (default build/wge_part/6_final.v)"
    echo "  --out          build folder (default build/part_gate_bench)"
    echo "  --jobs         runs side by side, and Verilator's build threads (default 4)"
    echo "  --run-timeout  seconds a run may take (default 900)"
}

fail() {
    echo "part_gate_bench: FAILED: $*" >&2
    exit 1
}

netlist=$root/build/wge_part/6_final.v
out=$root/build/part_gate_bench
jobs=4
run_timeout=900
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$(realpath -m "${2:?}"); shift 2 ;;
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
[ -d "$kit_models" ] || fail "no kit cell models in $kit_models"
[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$out"
mkdir -p "$out/logs"

# The runs that sign-off lists for the partition testbench, and the clock period
python3 - signoff/wge_part.toml designs/wge_part.json > "$out/runs.txt" <<'EOF' || fail "cannot read the runs"
import json, sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
benches = [b for b in config.get("extra_bench", []) if b.get("top") == "wge_part_tb"]
if len(benches) != 1 or not benches[0].get("plusargs"):
    sys.exit("no extra bench wge_part_tb with plusargs")
clocks = json.load(open(sys.argv[2]))["clocks"]
period = [c["period_ns"] for c in clocks if c["port"] == "clk"]
if len(period) != 1:
    sys.exit("no clk period")
for plusargs in benches[0]["plusargs"]:
    print(f"{plusargs} +period_ns={period[0]}")
EOF
runs=$(wc -l < "$out/runs.txt")
[ "$runs" -gt 0 ] || fail "no runs"
echo "part_gate_bench: $runs runs on ${netlist#$root/}"

# Cell models and build
python3 tb/gate/kit_cells.py --models "$kit_models" --netlist "$netlist" --out "$out/cells.v" \
    || fail "cannot write the cell models"
echo "part_gate_bench: $(verilator --version)"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
        -Irtl --top-module wge_part_tb --Mdir "$out/obj" -o bench -j "$jobs" \
        --output-split-cfuncs 1000 tb/wge_part_tb.sv "$netlist" rtl/models/fakeregfile_*.v \
        "$out/cells.v" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "the build failed (log $out/build.log)"
fi
[ -x "$out/obj/bench" ] || fail "no bench binary"

# Each run from three random starts and from all ones
: > "$out/jobs.txt"
index=0
while read -r plusargs; do
    index=$((index + 1))
    for start in seed1 seed2 seed3 ones; do
        if [ $start = ones ]; then
            init="+verilator+rand+reset+1"
        else
            init="+verilator+rand+reset+2 +verilator+seed+${start#seed}"
        fi
        echo "run$index.$start|$plusargs $init" >> "$out/jobs.txt"
    done
done < "$out/runs.txt"

one_run() {
    local name=${1%%|*} args=${1#*|} status=0
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$out/obj/bench" $args > "$out/logs/$name.log" 2>&1 || status=$?
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$out/logs/$name.log" \
            && ! grep -q "BENCH FAIL" "$out/logs/$name.log"; then
        echo "pass  $name  $args" > "$out/logs/$name.result"
    else
        {
            echo "FAIL  $name  $args  (exit $status, log $out/logs/$name.log)"
            grep -m 2 -E "BENCH FAIL|Error|Assertion" "$out/logs/$name.log" | sed 's/^/        /' || true
        } > "$out/logs/$name.result"
    fi
}
export -f one_run
export out run_timeout
cut -d'|' -f1 "$out/jobs.txt" | sort -u | cmp -s - <(cut -d'|' -f1 "$out/jobs.txt" | sort) \
    || fail "run names repeat"
xargs -d '\n' -P "$jobs" -I{} bash -c 'one_run "$1"' _ {} < "$out/jobs.txt" \
    || fail "a run could not be started"

total=$(wc -l < "$out/jobs.txt")
while IFS='|' read -r name args; do
    if [ -f "$out/logs/$name.result" ]; then
        cat "$out/logs/$name.result"
    else
        echo "MISSING  $name  $args  (no result)"
    fi
done < "$out/jobs.txt" | tee "$out/results.txt"
passed=$(grep -c "^pass " "$out/results.txt" || true)
reported=$(grep -cE "^(pass|FAIL) " "$out/results.txt" || true)
[ "$reported" -eq "$total" ] || fail "$reported of $total runs reported"
[ "$passed" -eq "$total" ] || fail "$passed of $total runs passed"
echo "part_gate_bench: $passed of $total runs passed on ${netlist#$root/}"
