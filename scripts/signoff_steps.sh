#!/usr/bin/env bash
# Sign-off steps

set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff_steps
pending=signoff/pending
signoff_options=${SIGNOFF_OPTIONS:-}
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Find the pending row of a step
# A step of the project's own lists its misses under its own name, with no colon.
pending_row() {
    grep -E "^$1[[:space:]]" "$pending" 2>/dev/null | head -1
}

# Run one step with a time limit, keeping its log
# Each result line goes to the results file of the step's group.
step() {
    local name=$1
    local minutes=$2
    shift 2
    local started=$SECONDS
    echo "== $name: $*"
    if timeout --kill-after=30 "$((minutes * 60))" "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS  $name" >> "$results"
        echo "   PASS $name ($((SECONDS - started)) s)"
        return 0
    fi
    local row
    row=$(pending_row "$name")
    if [ -n "$row" ]; then
        echo "OPEN  $name: ${row#"$name"}" >> "$results"
        echo "   OPEN $name ($((SECONDS - started)) s), listed in $pending"
    else
        echo "FAIL  $name" >> "$results"
        echo "   FAIL $name ($((SECONDS - started)) s)"
    fi
    tail -15 "$log_dir/$name.log" | sed 's/^/     /'
    return 1
}

# Run the sign-off command of one configuration
# Its verdict is PASS, or OPEN where every failure stands in the pending list.
signoff_step() {
    local name=$1
    local configuration=$2
    step "$name" 150 signoff run "$configuration" -j 8 $signoff_options
    grep -E "^(PASS|OPEN|FAIL|N/A) |^SIGNOFF" "$log_dir/$name.log" | sed 's/^/     /'
    if grep -q "^SIGNOFF OPEN" "$log_dir/$name.log"; then
        sed -i "s/^PASS  $name\$/OPEN  $name: every failure is in ${pending//\//\\/}/" "$results"
    fi
}

# Rebuild the layout to GDS
# Nothing later can run without it, so a failure here ends the run.
results=$log_dir/results_layout.txt
rm -rf build/synth build/layout build/place build/final build/equivalence
if ! step layout 120 make --no-print-directory final; then
    echo "the layout could not be built"
    exit 1
fi

# Check the base
# The views come first, because sign-off holds the committed views to them.
base_checks() {
    results=$log_dir/results_base.txt
    step views 30 make --no-print-directory views
    signoff_step signoff signoff/sculptor_bse.toml
    step equivalence 30 make --no-print-directory equivalence EQUIVALENCE_NETLIST=build/layout/7_eco.v
    step scan_shift 20 make --no-print-directory scan-shift
    step four_state 10 make --no-print-directory four-state
    step utilisation 5 make --no-print-directory final-utilisation-check
    step slvt_share 5 make --no-print-directory final-slvt-check
    step clock_report 20 make --no-print-directory clock-report
    step spare_clock_power 10 make --no-print-directory spare-clock-power
    step power_ratios 60 make --no-print-directory power-data-sets POWER_DATA_SEEDS="1 2 3" POWER_JOBS=3
    step power_ratios_grid 60 make --no-print-directory power-data-sets POWER_DATA_SEEDS="4 5 6" POWER_JOBS=3 \
        POWER_DIR=build/power_grid POWER_VIEWS_DIR=build/power_grid/activity
}

base_checks > "$log_dir/base_checks.log" 2>&1
cat "$log_dir/base_checks.log"

# Summary
echo
cat "$log_dir"/results_layout.txt "$log_dir"/results_base.txt 2>/dev/null \
    | tee "$log_dir/summary.txt"
passed=$(grep -c "^PASS" "$log_dir/summary.txt")
open=$(grep -c "^OPEN" "$log_dir/summary.txt")
failed=$(grep -c "^FAIL" "$log_dir/summary.txt")
echo "$passed passed, $open open, $failed failed" | tee -a "$log_dir/summary.txt"
((failed == 0))
