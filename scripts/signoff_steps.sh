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
rm -rf build/synth build/layout build/place build/final build/equivalence build/eco
if ! step layout 120 make --no-print-directory final; then
    echo "the layout could not be built"
    exit 1
fi

# Build the steering hold ECO on the base's routed layout
step eco_layout 60 make --no-print-directory eco-build
eco_built=$?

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
    step power_ratios 60 make --no-print-directory power-data-sets POWER_DATA_SEEDS="1 2 3" POWER_JOBS=3
    step power_ratios_grid 60 make --no-print-directory power-data-sets POWER_DATA_SEEDS=4 \
        POWER_DIR=build/power_grid POWER_VIEWS_DIR=build/power_grid/activity
}

# Check the ECO in the same way, on its own folders
eco_checks() {
    results=$log_dir/results_eco.txt
    step eco_views 30 make --no-print-directory eco-views
    signoff_step eco_signoff signoff/sculptor_bse_eco.toml
    step eco_equivalence 30 make --no-print-directory eco-equivalence
    step eco_scan_shift 20 make --no-print-directory eco-scan-shift
    step eco_four_state 10 make --no-print-directory eco-four-state
    step eco_utilisation 5 make --no-print-directory eco-utilisation-check
    step eco_slvt_share 5 make --no-print-directory eco-slvt-check
    step eco_clock_report 20 make --no-print-directory eco-clock-report
    step eco_power_ratios 60 make --no-print-directory eco-power-data-sets POWER_DATA_SEEDS="1 2 3" POWER_JOBS=3
    step eco_power_ratios_grid 60 make --no-print-directory eco-power-data-sets POWER_DATA_SEEDS=4 \
        ECO_POWER_DIR=build/eco/power_grid ECO_POWER_VIEWS_DIR=build/eco/power_grid/activity
}

# Run both groups side by side
# They share no build folder, and each prints its own lines.
base_checks > "$log_dir/base_checks.log" 2>&1 &
base_group=$!
if ((eco_built == 0)); then
    eco_checks > "$log_dir/eco_checks.log" 2>&1 &
    eco_group=$!
    wait $eco_group
fi
wait $base_group
cat "$log_dir/base_checks.log"
if ((eco_built == 0)); then
    cat "$log_dir/eco_checks.log"
fi

# Summary
echo
cat "$log_dir"/results_layout.txt "$log_dir"/results_base.txt "$log_dir"/results_eco.txt 2>/dev/null \
    | tee "$log_dir/summary.txt"
passed=$(grep -c "^PASS" "$log_dir/summary.txt")
open=$(grep -c "^OPEN" "$log_dir/summary.txt")
failed=$(grep -c "^FAIL" "$log_dir/summary.txt")
echo "$passed passed, $open open, $failed failed" | tee -a "$log_dir/summary.txt"
((failed == 0))
