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

# Check one level
# The 1.0 GHz level keeps its step names, and each step of another level carries the level's suffix, so that
# each has its own row in the pending list. The layout comes first, because nothing later can run without
# it, and the views next, because sign-off holds the committed views to them.
level_checks() {
    local level=$1
    local suffix=$2
    local build=$3
    local make_level=(make --no-print-directory LEVEL="$level")
    results=$log_dir/results_$level.txt
    rm -rf "$build/synth" "$build/layout" "$build/place" "$build/final" "$build/equivalence" "$build/equivalence_step"
    if ! step "layout$suffix" 120 "${make_level[@]}" final; then
        echo "the layout of $level could not be built"
        return 1
    fi
    step "views$suffix" 30 "${make_level[@]}" views
    signoff_step "signoff$suffix" "signoff/$level.toml"
    step "equivalence$suffix" 30 "${make_level[@]}" equivalence-final
    step "scan_shift$suffix" 20 "${make_level[@]}" scan-shift
    step "four_state$suffix" 10 "${make_level[@]}" four-state
    step "utilisation$suffix" 5 "${make_level[@]}" final-utilisation-check
    step "slvt_share$suffix" 5 "${make_level[@]}" final-slvt-check
    step "clock_report$suffix" 20 "${make_level[@]}" clock-report
    step "spare_clock_power$suffix" 10 "${make_level[@]}" spare-clock-power
    step "power_ratios$suffix" 60 "${make_level[@]}" power-data-sets POWER_DATA_SEEDS="1 2 3" POWER_JOBS=3
    step "power_ratios_grid$suffix" 60 "${make_level[@]}" power-data-sets POWER_DATA_SEEDS="4 5 6" POWER_JOBS=3 \
        POWER_DIR="$build/power_grid" POWER_VIEWS_DIR="$build/power_grid/activity"
}

# Check each level in turn
# One sign-off at a time fits the machine. SIGNOFF_LEVELS can name a single level.
levels=${SIGNOFF_LEVELS:-sculptor_bse sculptor_bse_1200}
for level in $levels; do
    case $level in
        sculptor_bse) level_checks sculptor_bse "" build ;;
        sculptor_bse_1200) level_checks sculptor_bse_1200 _1200 build/1200 ;;
        *) echo "unknown level $level"; exit 1 ;;
    esac > "$log_dir/checks_$level.log" 2>&1
    cat "$log_dir/checks_$level.log"
done

# Summary
echo
for level in $levels; do
    cat "$log_dir/results_$level.txt" 2>/dev/null
done | tee "$log_dir/summary.txt"
passed=$(grep -c "^PASS" "$log_dir/summary.txt")
open=$(grep -c "^OPEN" "$log_dir/summary.txt")
failed=$(grep -c "^FAIL" "$log_dir/summary.txt")
echo "$passed passed, $open open, $failed failed" | tee -a "$log_dir/summary.txt"
((failed == 0))
