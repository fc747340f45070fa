#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

# Run one check and count it
step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > $out/$name.log 2>&1; then
        echo "== $name: pass"
        passed=$((passed + 1))
    else
        echo "== $name: FAIL (log $out/$name.log)"
        tail -30 $out/$name.log
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Start the function checks, which take longest, in the background
echo "== function: signoff run --only lock,design,bench,coverage,mutants,faults (background)"
signoff run signoff/rata_wge.toml --only lock,design,bench,coverage,mutants,faults -j 4 \
    --out $out/function > $out/function.log 2>&1 &
function_job=$!

# Check the model and the cases
step model python3 -m pytest -q model/
step cases python3 model/gen_cases.py --check

# Run the partition testbench, which sign-off runs only in its coverage check
step part_bench signoff run signoff/wge_part.toml --only design,bench,coverage -j 4 --out $out/part_bench

# Run the partition's white-box bank-traffic test, which sign-off's bench rule keeps out of its benches
step part_whitebox scripts/part_whitebox.sh --jobs 4 --out $out/part_whitebox

# Check the flow's own scripts
step scripts python3 -m pytest -q scripts/

# Prove the broadcast encoder
step formal bash -c "cd formal && sby -f -d ../$out/formal bus_invert.sby"

# Prove the sequencer's new-block choice under the top's beat order (its cover task runs in make formal)
step formal_sequencer bash -c "cd formal && sby -f --prefix ../$out/formal_sequencer top_sequencer.sby prove unordered"

# Place the partition and hold it to the floorplan and scan targets
step part_place make part-place THREADS=$threads
step part_check make part-check THREADS=$threads

# Judge each level's constraints before routing
step early_part signoff run signoff/wge_part.toml --early build/wge_part/3_3_detail_place.odb \
    --out $out/early_part
step part_views make part-views-placed THREADS=$threads
step top_synth make -o part-final top-synth THREADS=$threads \
    PART_LEF=$PWD/build/wge_part/views_placed/wge_part.lef PART_LIB=$PWD/build/wge_part/views_placed/wge_part_slow.lib
step early_top signoff run signoff/rata_wge.toml --early build/rata_wge/1_synth.v \
    -D part_views=build/wge_part/views_placed --out $out/early_top

# Collect the function checks
echo "== function: waiting"
if wait $function_job; then
    tail -8 $out/function.log
    echo "== function: pass"
    passed=$((passed + 1))
else
    tail -30 $out/function.log
    echo "== function: FAIL (log $out/function.log)"
    failed=$((failed + 1))
    failures+=(function)
fi

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
