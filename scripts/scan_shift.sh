#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell

usage() {
    echo "usage: scripts/scan_shift.sh [wge_part|rata_wge] [--odb FILE] [--netlist FILE] [--part-netlist FILE] [--chain-reports PREFIX] [--out DIR]"
    echo "  --odb           database to write the netlist from (default: the level's latest stage)"
    echo "  --netlist       simulate this netlist as it is"
    echo "  --part-netlist  partition netlist under the top (default: written from the partition's latest stage)"
    echo "  --chain-reports the top's chain reports, PREFIX_clk.txt and PREFIX_pclk.txt (default: the top's scan stage)"
}

fail() {
    echo "scan_shift: FAILED: $*" >&2
    exit 1
}

# Read the arguments
level=wge_part
odb=""
netlist=""
part_netlist=""
top_reports=""
out=""
while [ $# -gt 0 ]; do
    case $1 in
        wge_part|rata_wge) level=$1; shift ;;
        --odb) odb=$(realpath -m "${2:?}"); shift 2 ;;
        --netlist) netlist=$(realpath -m "${2:?}"); shift 2 ;;
        --part-netlist) part_netlist=$(realpath -m "${2:?}"); shift 2 ;;
        --chain-reports) top_reports=$(realpath -m "${2:?}"); shift 2 ;;
        --out) out=$(realpath -m "${2:?}"); shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage >&2; fail "unknown argument $1" ;;
    esac
done
out=${out:-$root/build/scan/$level}
mkdir -p "$out"
cd "$root"

# Check the tools and the kit models
for tool in iverilog vvp python3 openroad; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -d "$kit_models" ] || fail "no kit cell models in $kit_models"

# Latest stage database of a level, from scan insertion on
latest_odb() {
    ls "$root/build/$1"/[3-9]_*.odb 2> /dev/null | sort -V | tail -1 || true
}

# Write a level's netlist from its database
write_netlist() {
    local database=$1 target=$2
    [ -f "$database" ] || fail "no database $database"
    echo "scan_shift: writing $target from $database"
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$database" "$target" > "$target.tcl"
    openroad -exit -no_init -no_splash -threads 1 "$target.tcl" > "$target.log" 2>&1 \
        || fail "openroad could not write $target (log $target.log)"
    [ -s "$target" ] || fail "openroad wrote no $target"
}

part_report=$root/build/wge_part/reports/3_1_scan_chains.txt
netlists=()
expects=()
case $level in
    wge_part)
        chains=2
        for n in 0 1; do
            expects+=(--expect "$n=$part_report:$n")
        done
        ;;
    rata_wge)
        chains=18
        top_reports=${top_reports:-$root/build/rata_wge/reports/3_1_scan_chain}

        # Chains 2p and 2p+1 are partition p's chains 0 and 1, and chains 16 and 17 are the
        # top's clk and pclk chains, each listed as chain 0 in its clock's report.
        for n in $(seq 0 15); do
            expects+=(--expect "$n=$part_report:$((n % 2))")
        done
        expects+=(--expect "16=${top_reports}_clk.txt:0" --expect "17=${top_reports}_pclk.txt:0")
        for clock in clk pclk; do
            [ -f "${top_reports}_$clock.txt" ] || fail "no chain report ${top_reports}_$clock.txt"
        done

        # The top's netlist leaves the partitions as black boxes, so add the partition's own
        if [ -z "$part_netlist" ]; then
            part_odb=$(latest_odb wge_part)
            [ -n "$part_odb" ] || fail "no stitched partition database under build/wge_part"
            part_netlist=$out/wge_part.v
            write_netlist "$part_odb" "$part_netlist"
        fi
        [ -f "$part_netlist" ] || fail "no partition netlist $part_netlist"
        netlists+=("$part_netlist")
        ;;
esac
[ -f "$part_report" ] || fail "no chain report $part_report"

# Netlist of the level
if [ -z "$netlist" ]; then
    odb=${odb:-$(latest_odb $level)}
    [ -n "$odb" ] || fail "no stitched database under build/$level"
    netlist=$out/$level.v
    write_netlist "$odb" "$netlist"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
netlists=("$netlist" "${netlists[@]}")

# Trace the chains for their polarity
# The shift runs even when the trace fails, so that a broken chain shows in both.
echo "scan_shift: tracing $chains chains"
trace_args=()
for file in "${netlists[@]}"; do
    trace_args+=(--netlist "$file")
done
trace_status=0
python3 tb/scan/scan_trace.py --top $level --chains $chains "${trace_args[@]}" "${expects[@]}" \
    --write "$out/chains.txt" || trace_status=$?
[ -s "$out/chains.txt" ] || fail "the trace wrote no chain list"

# Make models for every threshold flavour in the netlists
# The kit's models are written for RVT (_R) only, so a renamed copy serves each other flavour.
flavours=$(grep -ohE '[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)\b' "${netlists[@]}" | sed 's/.*_ASAP7_75t_//' | sort -u || true)
[ -n "$flavours" ] || fail "no kit cells in ${netlists[*]}"
cells=()
for flavour in $flavours; do
    for model in "$kit_models"/asap7sc7p5t_*.v "$kit_models"/empty.v; do
        [ -f "$model" ] || fail "no kit model $model"
        copy=$out/cells_${flavour}_$(basename "$model")
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
        cells+=("$copy")
    done
done
echo "scan_shift: kit models for flavours: $(echo $flavours)"

# Compile
echo "scan_shift: compiling ${netlists[*]#$root/}"
if ! iverilog -g2012 -s ${level}_scan_tb -o "$out/scan.vvp" \
        tb/scan/${level}_scan_tb.v tb/scan/scan_shift_driver.v "${netlists[@]}" \
        rtl/models/*.v "${cells[@]}" > "$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/compile.log" | head -30
    fail "compile failed (log $out/compile.log)"
fi

# Shift
echo "scan_shift: simulating with test_mode=1, scan_en=1"
status=0
vvp -n "$out/scan.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/sim.log" || status=$?
if [ $status -ne 0 ] || grep -q 'SCAN FAIL' "$out/sim.log" || ! grep -qx 'SCAN PASS' "$out/sim.log"; then
    fail "shift simulation failed (log $out/sim.log)"
fi
[ $trace_status -eq 0 ] || fail "the shift passed, but the netlist trace did not (see above)"
echo "scan_shift: $level passed, $chains chains"
