#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.txt

# The two levels run side by side, each in its own group with its own results file and log, and each
# sign-off run on SIGNOFF_JOBS cores, so that both fit the machine's cores together. A group's steps run
# in order, because each uses the build of the one before.
export SIGNOFF_JOBS=${CI_SIGNOFF_JOBS:-7}

# Run one step with a time limit, keeping its log
step() {
    local name=$1
    local minutes=$2
    shift 2
    local started=$SECONDS
    echo "== $name: $*"
    if timeout --kill-after=30 "$((minutes * 60))" "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name" >> "$results"
        echo "   PASS $name ($((SECONDS - started)) s)"
    else
        echo "FAIL $name" >> "$results"
        echo "   FAIL $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -15 "$log_dir/$name.log" | sed 's/^/     /'
    fi
}

# The 1.0 GHz level: testbench, design and mutants, the occasion order test at 12 lanes, lockstep, model,
# flow through global placement, equivalence, early sign-off and scan chains
level_1000() {
    step function 35 make --no-print-directory function
    step bench_lanes 5 make --no-print-directory bench-lanes
    step lockstep 10 make --no-print-directory lockstep
    step lockstep_broken 10 make --no-print-directory lockstep-broken
    step four_state 3 make --no-print-directory four-state
    step model_tests 3 make --no-print-directory model-tests
    step model_cases 3 make --no-print-directory model-cases
    step bridge_resets 3 make --no-print-directory bridge-resets
    step bridge_resets_broken 3 make --no-print-directory bridge-resets-broken
    step place 20 make --no-print-directory place
    step floorplan_check 3 make --no-print-directory floorplan-check
    step slvt_share 3 make --no-print-directory slvt-check
    step utilisation 3 make --no-print-directory utilisation-check
    step equivalence 20 make --no-print-directory equivalence
    step early 15 make --no-print-directory early
    step scan_shift 10 make --no-print-directory scan-shift FINAL_STAGE=4_place
    step scan_shift_broken 10 make --no-print-directory scan-shift-broken FINAL_STAGE=4_place
}

# The 1.2 GHz level: testbench and mutants, flow through global placement, equivalence, early sign-off,
# and the transactions against release 1.4
level_1200() {
    local level=(make --no-print-directory LEVEL=sculptor_bse_1200)
    step function_1200 35 "${level[@]}" function
    step four_state_1200 3 "${level[@]}" four-state
    step place_1200 20 "${level[@]}" place
    step floorplan_check_1200 3 "${level[@]}" floorplan-check
    step slvt_share_1200 3 "${level[@]}" slvt-check
    step utilisation_1200 3 "${level[@]}" utilisation-check
    step equivalence_1200 20 "${level[@]}" equivalence
    step early_1200 15 "${level[@]}" early
    step transactions_1200 10 "${level[@]}" transactions
    step transactions_broken_1200 10 "${level[@]}" transactions-broken
}

# Run both groups and wait for them
started=$SECONDS
for group in level_1000 level_1200; do
    results=$log_dir/results_$group.txt
    rm -f "$results"
    (results=$results "$group") > "$log_dir/group_$group.txt" 2>&1 &
done
wait
for group in level_1000 level_1200; do
    cat "$log_dir/group_$group.txt"
done
echo "both levels took $((SECONDS - started)) s"

# Summary
# A group that stopped early leaves steps without a result, so the count of steps is checked too.
cat "$log_dir"/results_level_1000.txt "$log_dir"/results_level_1200.txt > "$log_dir/results.txt" 2>/dev/null
passed=$(grep -c "^PASS" "$log_dir/results.txt")
failed=$(grep -c "^FAIL" "$log_dir/results.txt")
expected=27
if ((passed + failed != expected)); then
    echo "$((passed + failed)) steps gave a result, not $expected"
    failed=$((failed + expected - passed - failed))
fi
if ((failed)); then
    echo "failed steps: $(grep "^FAIL" "$log_dir/results.txt" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
((failed == 0))
