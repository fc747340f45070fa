#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell

usage() {
    echo "usage: scripts/xcheck.sh [--rtl DIR] [--tb FILE] [--swap RTL_FILE=REPLACEMENT]..."
    echo "  --rtl   simulate the RTL under DIR (default: rtl/)"
    echo "  --tb    testbench to compile (default: tb/xcheck/rata_wge_xcheck_tb.v)"
    echo "  --swap  simulate REPLACEMENT in place of RTL_FILE (a path under the RTL folder)"
}

fail() {
    echo "xcheck: $*" >&2
    echo "xcheck: FAILED"
    exit 1
}

# Read the arguments
rtl=$(realpath -m "$root/rtl")
testbench=$root/tb/xcheck/rata_wge_xcheck_tb.v
pairs=()
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)
            [ $# -ge 2 ] || fail "--rtl needs a folder"
            rtl=$(realpath -m "$2")
            shift 2
            ;;
        --tb)
            [ $# -ge 2 ] || fail "--tb needs a file"
            testbench=$(realpath -m "$2")
            shift 2
            ;;
        --swap)
            [ $# -ge 2 ] && [[ $2 == *=* ]] || fail "--swap needs RTL_FILE=REPLACEMENT"
            pairs+=("$2")
            shift 2
            ;;
        -h|--help)
            usage
            exit 0
            ;;
        *)
            usage >&2
            fail "unknown argument $1"
            ;;
    esac
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"
[ -f "$rtl/wge_config.vh" ] || fail "no wge_config.vh in the RTL folder $rtl"
[ -f "$testbench" ] || fail "no testbench $testbench"

# Check the swaps against the RTL folder
declare -A swaps=()
for pair in "${pairs[@]}"; do
    original=$(realpath -m "${pair%%=*}")
    replacement=$(realpath -m "${pair#*=}")
    [ -f "$original" ] || fail "no RTL file $original"
    [[ $original == "$rtl"/* ]] || fail "$original is not under the RTL folder $rtl"
    [ -f "$replacement" ] || fail "no replacement $replacement"
    swaps[$original]=$replacement
done

# Check the tools and the kit models
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -d "$kit_models" ] || fail "no kit cell models in $kit_models"
mkdir -p "$out"
echo "xcheck: $(iverilog -V 2>&1 | head -1)"

# Collect the RTL, with any swaps
sources=()
while read -r file; do
    if [ -n "${swaps[$file]:-}" ]; then
        echo "xcheck: simulating ${swaps[$file]} in place of ${file#"$root"/}"
        sources+=("${swaps[$file]}")
        unset "swaps[$file]"
    else
        sources+=("$file")
    fi
done < <(find "$rtl" -name '*.v' | sort)
[ ${#swaps[@]} -eq 0 ] || fail "swapped files not in the RTL: ${!swaps[*]}"
[ ${#sources[@]} -gt 0 ] || fail "no RTL files under $rtl"
echo "xcheck: ${#sources[@]} RTL files from ${rtl#"$root"/}"
echo "xcheck: testbench ${testbench#"$root"/}"

# Make models for every threshold flavour that the RTL instantiates
# The kit's models are written for RVT (_R) only, so a renamed copy serves each other flavour.
flavours=$(grep -ohE '[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)\b' "${sources[@]}" | sed 's/.*_ASAP7_75t_//' | sort -u || true)
cells=()
for flavour in $flavours; do
    for model in "$kit_models"/asap7sc7p5t_*.v; do
        [ -f "$model" ] || fail "no kit model files in $kit_models"
        copy=$out/cells_${flavour}_$(basename "$model")
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
        cells+=("$copy")
    done
done
echo "xcheck: kit models for flavours: ${flavours:-none}"

# Compile
echo "xcheck: compiling with Icarus (-g2012)"
if ! iverilog -g2012 -I "$rtl" -s rata_wge_xcheck_tb -o "$out/xcheck.vvp" \
        "$testbench" "${sources[@]}" "${cells[@]}" > "$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/compile.log" | head -30
    fail "compile failed (log $out/compile.log)"
fi
echo "xcheck: compiled ($(grep -c 'sorry: ifnone' "$out/compile.log" || true) timing arcs of the kit models ignored)"

# Simulate
echo "xcheck: simulating"
status=0
vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/sim.log" || status=$?
if [ $status -ne 0 ] || grep -q 'XCHECK FAIL' "$out/sim.log" || ! grep -qx 'XCHECK PASS' "$out/sim.log"; then
    fail "simulation failed with status $status (log $out/sim.log)"
fi
echo "xcheck: passed"
