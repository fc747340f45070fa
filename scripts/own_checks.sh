#!/usr/bin/env bash
# Own checks on the final layouts
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/own_checks.sh [--out DIR]"
    echo "  --out  folder of the logs and of every check's work files (default: build/own_checks)"
}

# Read the arguments
out=""
while [ $# -gt 0 ]; do
    case $1 in
        --out)
            if [ $# -lt 2 ] || [ -z "$2" ]; then
                usage >&2
                echo "own_checks: $1 needs a value"
                exit 1
            fi
            out=$2
            shift 2
            ;;
        -h|--help)
            usage
            exit 0
            ;;
        *)
            usage >&2
            echo "own_checks: unknown argument $1"
            exit 1
            ;;
    esac
done

# Pick the work folders
# The default run keeps its checks' folders under build/, which the hand-off reads.
# A run with --out keeps everything under its output folder.
top_build=build/rata_wge
top_signoff=build/signoff/rata_wge
if [ -z "$out" ]; then
    out=build/own_checks
    scan_part_out=build/scan/wge_part
    scan_top_out=build/scan/rata_wge
    xcheck_out=build/xcheck
    flat_out=build/flat_timing
else
    scan_part_out=$out/scan_part
    scan_top_out=$out/scan_top
    xcheck_out=$out/xcheck
    flat_out=$out/flat_timing
fi
mkdir -p "$out" || exit 1
echo "own_checks: top $top_build, sign-off $top_signoff, logs in $out"
passed=0
failed=0
failures=()

# Run one check and count it
# OWN_CHECKS_ONLY names the checks to run (all when unset), so that the
# checks that read sign-off's outputs can follow a later sign-off run.
# The files listed before -- are the check's inputs, and a missing one fails it.
only=" ${OWN_CHECKS_ONLY:-} "
step() {
    local name=$1
    shift
    local inputs=()
    while [ "$1" != -- ]; do
        inputs+=("$1")
        shift
    done
    shift
    if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
        echo "== $name: not run (OWN_CHECKS_ONLY)"
        return
    fi
    echo "== $name: $*"
    local file absent=()
    for file in "${inputs[@]}"; do
        [ -e "$file" ] || absent+=("$file")
    done
    if [ ${#absent[@]} -gt 0 ]; then
        printf '%s: FAILED: missing input %s\n' "$name" "${absent[@]}" > "$out/$name.log"
        echo "== $name: FAIL, missing input: ${absent[*]}"
        failed=$((failed + 1))
        failures+=("$name")
        return
    fi

    # Record the digest of each input file
    # A database can be rebuilt while a long check runs, which the files' dates don't show,
    # so the hand-off compares these digests with the files it collects.
    : > "$out/$name.log"
    for file in "${inputs[@]}"; do
        if [ -f "$file" ]; then
            echo "own_checks: input $file sha256 $(sha256sum "$file" | cut -d' ' -f1)" >> "$out/$name.log"
        fi
    done
    if "$@" >> "$out/$name.log" 2>&1; then
        echo "== $name: pass"
        grep -hE "^(flat_timing|scan_shift|xcheck|part_gate_bench|SLVT|  pass  utilization|part|top|engine|  pass  outline|V(DD|SS): pass|combined_ir)" "$out/$name.log" | tail -6
        passed=$((passed + 1))
    else
        echo "== $name: FAIL (log $out/$name.log)"
        tail -20 "$out/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Check the inputs
for file in build/wge_part/6_final.odb build/rata_wge/6_final.odb; do
    if [ ! -f $file ]; then
        echo "own_checks: missing $file"
        exit 1
    fi
done

# Check the partition
step scan_part build/wge_part/6_final.odb -- \
    scripts/scan_shift.sh wge_part --odb build/wge_part/6_final.odb --out $scan_part_out

# Check the top
step scan_top $top_build/6_final.odb $top_build/reports/3_1_scan_chain_clk.txt \
    $top_build/reports/3_1_scan_chain_pclk.txt build/wge_part/6_final.v -- \
    scripts/scan_shift.sh rata_wge --odb $top_build/6_final.odb --part-netlist build/wge_part/6_final.v \
    --chain-reports $top_build/reports/3_1_scan_chain --out $scan_top_out
step xcheck rtl tb/xcheck/rata_wge_xcheck_tb.v -- \
    env XCHECK_OUT=$xcheck_out scripts/xcheck.sh
step part_gate_bench build/wge_part/6_final.v -- \
    scripts/part_gate_bench.sh --netlist build/wge_part/6_final.v --jobs 4
step part_floorplan build/wge_part/6_final.odb -- env CHECK_ODB=build/wge_part/6_final.odb \
    openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
step top_floorplan $top_build/6_final.odb -- env CHECK_ODB=$top_build/6_final.odb \
    openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
step combined_ir $top_signoff/report.json $top_build/6_final.def build/signoff/wge_part/report.json -- \
    python3 scripts/combined_ir.py --top $top_signoff --top-def $top_build/6_final.def --out $out
step vt_share build/wge_part/6_final.odb $top_build/6_final.odb -- \
    python3 scripts/vt_share.py --part build/wge_part/6_final.odb --top $top_build/6_final.odb

# Flat timing reads sign-off's exported netlists and parasitics, so it comes last,
# after the checks that read only the flow's databases.
step flat_timing $top_build/1_synth.platform.tcl $top_signoff/report.json -- \
    env FLAT_TOP_BUILD=$top_build FLAT_TOP_SIGNOFF=$top_signoff FLAT_OUT=$flat_out scripts/flat_timing.sh

if [ $passed -eq 0 ] && [ $failed -eq 0 ]; then
    echo "own_checks: OWN_CHECKS_ONLY names no check:$only"
    exit 1
fi
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "own_checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
