#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top_build=${FLAT_TOP_BUILD:-$root/build/rata_wge}
part_build=${FLAT_PART_BUILD:-$root/build/wge_part}
out=${FLAT_OUT:-$root/build/flat_timing}

# Sign-off's exported netlist and extracted parasitics of each level, one file a corner
top_signoff=${FLAT_TOP_SIGNOFF:-$root/build/signoff/rata_wge}
part_signoff=${FLAT_PART_SIGNOFF:-$root/build/signoff/wge_part}

fail() {
    echo "flat_timing: FAILED: $*" >&2
    exit 1
}

# Check the tools and inputs
command -v sta > /dev/null || fail "sta is not on PATH"
for file in $top_build/1_synth.platform.tcl $part_build/1_synth.platform.tcl \
    $top_signoff/layout/final.v $top_signoff/parasitics/SS.spef $top_signoff/parasitics/FF.spef \
    $part_signoff/layout/final.v $part_signoff/parasitics/SS.spef $part_signoff/parasitics/FF.spef; do
    [ -s "$file" ] || fail "missing input $file"
done
echo "flat_timing: top $top_build with sign-off $top_signoff, partition $part_build with sign-off $part_signoff"

# Check that the top's sign-off judged the top's database
# The build and sign-off folders are given apart, so one release's build could
# otherwise be timed with another release's netlist and parasitics.
report=$top_signoff/report.json
database=$top_build/6_final.odb
[ -s "$report" ] || fail "missing input $report"
[ -s "$database" ] || fail "missing input $database"
recorded=$(python3 - "$report" "$root" "$database" <<'END'
import json, os, sys
report, root, database = sys.argv[1], sys.argv[2], os.path.abspath(sys.argv[3])
name = os.path.relpath(database, root) if os.path.commonpath([database, root]) == root else database
print(json.load(open(report)).get("inputs", {}).get(name, ""))
END
) || fail "cannot read the inputs of $report"
[ -n "$recorded" ] || fail "$report lists no input $database, so it judged another top"
[ "$(sha256sum "$database" | cut -d' ' -f1)" = "$recorded" ] \
    || fail "$database changed since the sign-off in $top_signoff"
mkdir -p "$out"

# Time each mode and corner in a session of its own
pids=()
for mode in func shift; do
    for corner in slow fast; do
        echo "flat_timing: timing $mode at the $corner corner"
        FLAT_ROOT=$root FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_BUILD=$top_build \
            FLAT_PART_BUILD=$part_build FLAT_TOP_SIGNOFF=$top_signoff \
            FLAT_PART_SIGNOFF=$part_signoff timeout 1800 sta -no_init -no_splash -exit -threads 1 \
            $root/scripts/flat_timing.tcl > $out/${mode}_$corner.log 2>&1 &
        pids+=($!)
    done
done
status=0
for pid in "${pids[@]}"; do
    wait $pid || status=1
done

# Collect the results
failed=0
for mode in func shift; do
    for corner in slow fast; do
        log=$out/${mode}_$corner.log
        line=$(grep "^flat_timing: $mode $corner " $log)
        if [ -z "$line" ]; then
            echo "flat_timing: no result for $mode $corner (log $log)"
            grep -E "Error|FAILED" $log | head -5
            failed=1
            continue
        fi
        echo "$line"
        read -r setup hold missing untimed slews < <(echo "$line" |
            sed -E 's/.*setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps, .*unannotated nets ([0-9]+), untimed register pins ([0-9]+), slew violations ([0-9]+).*/\1 \2 \3 \4 \5/')
        if [ -z "$slews" ] || ! [[ "$slews" =~ ^[0-9]+$ ]]; then
            echo "flat_timing: unread result line for $mode $corner: $line"
            failed=1
            continue
        fi
        if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
            echo "flat_timing: $mode $corner misses timing"
            failed=1
        fi
        if [ "$slews" != 0 ]; then
            echo "flat_timing: $mode $corner has $slews pins over the slew limit"
            failed=1
        fi
        if [ "$untimed" != 0 ]; then
            echo "flat_timing: $mode $corner leaves $untimed register data pins untimed"
            failed=1
        fi
        if [ "$missing" != 0 ]; then
            echo "flat_timing: $mode $corner has $missing nets without parasitics"
            failed=1
        fi
    done
done
[ $status -eq 0 ] || failed=1
if [ $failed -ne 0 ]; then
    echo "flat_timing: FAILED"
    exit 1
fi
echo "flat_timing: passed"
