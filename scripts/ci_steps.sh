#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/summary.txt
passed=0
failed=0
failures=()

# Run one step with a time limit, keeping its log
step() {
    local name=$1
    local minutes=$2
    shift 2
    local started=$SECONDS
    echo "== $name: $*"
    if timeout --kill-after=30 "$((minutes * 60))" "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -15 "$log_dir/$name.log" | sed 's/^/     /'
    fi
}

# Testbench, design and mutants
step function 35 make --no-print-directory function

# Lockstep against release 1.3
step lockstep 10 make --no-print-directory lockstep
step lockstep_broken 10 make --no-print-directory lockstep-broken

# Reference model
step four_state 3 make --no-print-directory four-state
step model_tests 3 make --no-print-directory model-tests
step model_cases 3 make --no-print-directory model-cases

# Flow through global placement
step place 20 make --no-print-directory place
step floorplan_check 3 make --no-print-directory floorplan-check
step slvt_share 3 make --no-print-directory slvt-check
step utilisation 3 make --no-print-directory utilisation-check
step equivalence 20 make --no-print-directory equivalence
step early 15 make --no-print-directory early

# Scan chains of the placed netlist
step scan_shift 10 make --no-print-directory scan-shift FINAL_STAGE=4_place
step scan_shift_broken 10 make --no-print-directory scan-shift-broken FINAL_STAGE=4_place

# The 1.2 GHz level: testbench and mutants, flow through global placement, equivalence and early sign-off
level=(make --no-print-directory LEVEL=sculptor_bse_1200)
step function_1200 35 "${level[@]}" function
step four_state_1200 3 "${level[@]}" four-state
step place_1200 20 "${level[@]}" place
step floorplan_check_1200 3 "${level[@]}" floorplan-check
step slvt_share_1200 3 "${level[@]}" slvt-check
step utilisation_1200 3 "${level[@]}" utilisation-check
step equivalence_1200 20 "${level[@]}" equivalence
step early_1200 15 "${level[@]}" early

# Transactions of the 1.2 GHz setting against release 1.4
step transactions_1200 10 "${level[@]}" transactions
step transactions_broken_1200 10 "${level[@]}" transactions-broken

# Summary
if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
((failed == 0))
