#!/usr/bin/env bash
# Own checks on the final layouts
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own_checks
mkdir -p $out
passed=0
failed=0
failures=()

# Run one check and count it
# OWN_CHECKS_ONLY names the checks to run (all when unset), so that the
# checks that read sign-off's outputs can follow a later sign-off run.
only=" ${OWN_CHECKS_ONLY:-} "
step() {
    local name=$1
    shift
    if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
        echo "== $name: not run (OWN_CHECKS_ONLY)"
        return
    fi
    echo "== $name: $*"
    if "$@" > $out/$name.log 2>&1; then
        echo "== $name: pass"
        grep -hE "^(flat_timing|scan_shift|xcheck|part_gate_bench|SLVT|  pass  utilization|part|top|engine|  pass  outline|V(DD|SS): pass|combined_ir)" $out/$name.log | tail -6
        passed=$((passed + 1))
    else
        echo "== $name: FAIL (log $out/$name.log)"
        tail -20 $out/$name.log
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

step scan_part scripts/scan_shift.sh wge_part --odb build/wge_part/6_final.odb
step scan_top scripts/scan_shift.sh rata_wge --odb build/rata_wge/6_final.odb \
    --part-netlist build/wge_part/6_final.v
step xcheck scripts/xcheck.sh
step part_gate_bench scripts/part_gate_bench.sh --netlist build/wge_part/6_final.v --jobs 4
step part_floorplan env CHECK_ODB=build/wge_part/6_final.odb \
    openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
step top_floorplan env CHECK_ODB=build/rata_wge/6_final.odb \
    openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
step combined_ir python3 scripts/combined_ir.py
step vt_share python3 scripts/vt_share.py --part build/wge_part/6_final.odb --top build/rata_wge/6_final.odb
# Flat timing reads sign-off's exported netlists and parasitics, so it comes last,
# after the checks that read only the flow's databases.
step flat_timing scripts/flat_timing.sh

if [ $passed -eq 0 ] && [ $failed -eq 0 ]; then
    echo "own_checks: OWN_CHECKS_ONLY names no check:$only"
    exit 1
fi
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "own_checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
