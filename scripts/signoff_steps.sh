#!/usr/bin/env bash
# Sign-off steps

set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff_steps
pending=signoff/pending
signoff_options=${SIGNOFF_OPTIONS:-}
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
open=0
failed=0
results=()

# Find the pending row of a step
# A step of the project's own lists its misses under its own name, with no colon.
pending_row() {
    grep -E "^$1[[:space:]]" "$pending" 2>/dev/null | head -1
}

# Run one step with a time limit, keeping its log
step() {
    local name=$1
    local minutes=$2
    shift 2
    local started=$SECONDS
    echo "== $name: $*"
    if timeout --kill-after=30 "$((minutes * 60))" "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        results+=("PASS  $name")
        echo "   PASS $name ($((SECONDS - started)) s)"
        return 0
    fi
    local row
    row=$(pending_row "$name")
    if [ -n "$row" ]; then
        open=$((open + 1))
        results+=("OPEN  $name: ${row#"$name"}")
        echo "   OPEN $name ($((SECONDS - started)) s), listed in $pending"
    else
        failed=$((failed + 1))
        results+=("FAIL  $name")
        echo "   FAIL $name ($((SECONDS - started)) s)"
    fi
    tail -15 "$log_dir/$name.log" | sed 's/^/     /'
    return 1
}

# Rebuild the layout to GDS
# Nothing later can run without it, so a failure here ends the run.
rm -rf build/synth build/layout build/place build/final build/equivalence
if ! step layout 120 make --no-print-directory final; then
    echo "the layout could not be built"
    exit 1
fi

# Write the hand-off views
# Sign-off holds the committed views to these, so they are built from the layout's own parasitics first.
step views 30 make --no-print-directory views

# Judge the layout with the sign-off command
# Its verdict is PASS, or OPEN where every failure stands in the pending list.
step signoff 150 signoff run signoff/sculptor_bse.toml -j 8 $signoff_options
grep -E "^(PASS|OPEN|FAIL|N/A) |^SIGNOFF" "$log_dir/signoff.log" | sed 's/^/     /'
if grep -q "^SIGNOFF OPEN" "$log_dir/signoff.log"; then
    passed=$((passed - 1))
    open=$((open + 1))
    results[-1]="OPEN  signoff: every failure is in $pending"
fi

# Prove the final netlist equal to the RTL
step equivalence 30 make --no-print-directory equivalence EQUIVALENCE_NETLIST=build/layout/7_eco.v

# Shift every scan chain of the final netlist
step scan_shift 20 make --no-print-directory scan-shift

# Check reset values in four states
step four_state 10 make --no-print-directory four-state

# Measure the final layout
step utilisation 5 make --no-print-directory final-utilisation-check
step slvt_share 5 make --no-print-directory final-slvt-check
step clock_report 20 make --no-print-directory clock-report

# Measure the power of each workload on data sets 1 to 3
step power_ratios 60 make --no-print-directory power-data-sets POWER_DATA_SEEDS="1 2 3" POWER_JOBS=3

# Summary
echo
printf '%s\n' "${results[@]}" | tee "$log_dir/summary.txt"
echo "$passed passed, $open open, $failed failed" | tee -a "$log_dir/summary.txt"
((failed == 0))
