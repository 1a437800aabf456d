#!/bin/bash
# Transaction comparison against release 1.4

set -u

# Simulator command
# It is called as COMMAND FILE_LIST TOP SEED [PLUSARGS] and must exit with a nonzero status when a
# run reports an error.
simulator=${TRANSACTIONS_SIMULATOR:?TRANSACTIONS_SIMULATOR is not set, see tools/README.rst}

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TRANSACTIONS_DIR:-$root/build/1200/transactions}
design_file=${TRANSACTIONS_DESIGN:-design_1200.json}
reference=${TRANSACTIONS_REFERENCE:-d6e913f}
seeds=${TRANSACTIONS_SEEDS:-1 2 3 4}
cycles=${TRANSACTIONS_CYCLES:-2000000}
directed_seeds=${TRANSACTIONS_DIRECTED_SEEDS:-1 2}
jobs=${TRANSACTIONS_JOBS:-4}
patch=${TRANSACTIONS_PATCH:-}
reference_patch=${TRANSACTIONS_REFERENCE_PATCH-tests/lockstep/order_and_resets.patch}
expect=${TRANSACTIONS_EXPECT:-pass}
cd "$root" || exit 1
rm -rf "$work"
mkdir -p "$work/runs"

# Find release 1.4 in the history
# The reference RTL is read from git, so a checkout without that commit cannot run the check.
if ! git cat-file -e "$reference^{commit}" 2> /dev/null; then
    echo "transactions: commit $reference of the reference RTL is not in the history of this checkout."
    echo "transactions: the comparison reads release 1.4 from git, so fetch the full history and run it again."
    echo "TRANSACTIONS FAIL"
    exit 1
fi
echo "transactions: $design_file of the work tree against commit $(git rev-parse --short "$reference^{commit}")"

# Copy both designs with their modules renamed
patch_option=()
if [ -n "$patch" ]; then
    patch_option=(--patch "$patch")
fi
reference_option=()
if [ -n "$reference_patch" ]; then
    reference_option=(--patch "$reference_patch")
fi
python3 scripts/lockstep_reference.py --commit "$reference" --prefix ref14_ --out "$work/reference" \
    "${reference_option[@]}" > "$work/reference.log" 2>&1 || { cat "$work/reference.log"; echo "TRANSACTIONS FAIL"; exit 1; }
python3 scripts/lockstep_reference.py --design "$design_file" --prefix new_ --out "$work/checkout" \
    "${patch_option[@]}" > "$work/checkout.log" 2>&1 || { cat "$work/checkout.log"; echo "TRANSACTIONS FAIL"; exit 1; }
grep -h "^lockstep: \(defines\|.*modules renamed\)" "$work/reference.log" "$work/checkout.log" \
    | sed "s/^lockstep:/transactions:/"

# List the sources of the pair, then each bench
{
    ls tests/four_state/*_ASAP7_75t_L.v
    echo tb/fakeram7_256x32.v
    cat "$work/reference/files.f" "$work/checkout/files.f"
    echo tests/transactions/sculptor_bse.sv
} > "$work/pair.f"
DESIGN_FILE=$design_file python3 - > "$work/bench_files.txt" <<'EOF' || exit 1
import json
import os
print("\n".join(json.load(open(os.environ["DESIGN_FILE"]))["bench"]["files"]))
EOF
cat "$work/pair.f" "$work/bench_files.txt" > "$work/bench.f"
{ cat "$work/pair.f"; echo tests/transactions/transaction_traffic_tb.sv; } > "$work/traffic.f"

# Take the bench's runs as sign-off runs them, with the first clock's period last
DESIGN_FILE=$design_file python3 - > "$work/runs.txt" <<'EOF' || exit 1
import json
import os
design = json.load(open(os.environ["DESIGN_FILE"]))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
for plusargs in bench["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    print(f"bench_{name}|{bench['top']}|{plusargs} +period_ns={period}")
EOF

# Add the directed cases and the random traffic
for seed in $directed_seeds; do
    echo "pairs_seed_$seed|transaction_traffic_tb|+mode=pairs +seed=$seed" >> "$work/runs.txt"
    echo "inserts_seed_$seed|transaction_traffic_tb|+mode=inserts +seed=$seed" >> "$work/runs.txt"
done
for seed in $seeds; do
    echo "traffic_seed_$seed|transaction_traffic_tb|+mode=random +seed=$seed +cycles=$cycles" >> "$work/runs.txt"
done
runs=$(wc -l < "$work/runs.txt")
if [ "$runs" -eq 0 ]; then
    echo "transactions: the run list is empty"
    echo "TRANSACTIONS FAIL"
    exit 1
fi
echo "transactions: $runs runs, $jobs at a time, in $work/runs"

# Run one line of the run list
run_one() {
    local name top plusargs list
    IFS='|' read -r name top plusargs <<< "$1"
    list=$work/bench.f
    if [ "$top" = transaction_traffic_tb ]; then
        list=$work/traffic.f
    fi
    # shellcheck disable=SC2086
    "$simulator" "$list" "$top" 1 $plusargs > "$work/runs/$name.log" 2>&1
    echo $? > "$work/runs/$name.status"
    echo "transactions: $name finished with status $(cat "$work/runs/$name.status")"
}

started=$SECONDS
while read -r line; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$line" &
done < "$work/runs.txt"
wait

# Judge each run
# A run passes with status 0, TRANSACTIONS PASS and its bench's own pass line. A mismatch is a line
# that the wrapper prints at the first differing transaction.
passed=0
mismatched=0
failed=0
while IFS='|' read -r name top plusargs; do
    log=$work/runs/$name.log
    status=$(cat "$work/runs/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = 0 ] && grep -q "^TRANSACTIONS PASS" "$log" && grep -q "^\(BENCH\|TRAFFIC\|DIRECTED\) PASS" "$log"; then
        passed=$((passed + 1))
        echo "transactions: $name passes ($(grep -h "^TRANSACTIONS PASS" "$log" | sed "s/^TRANSACTIONS PASS: //"))"
    elif grep -q "TRANSACTIONS MISMATCH" "$log"; then
        mismatched=$((mismatched + 1))
        echo "transactions: $name MISMATCH, first: $(grep -m 1 -o "TRANSACTIONS MISMATCH.*" "$log")"
    else
        failed=$((failed + 1))
        echo "transactions: $name FAILS with status $status and no mismatch (see $log)"
        grep -m 5 -i "error" "$log"
    fi
done < "$work/runs.txt"
echo "transactions: $passed passed, $mismatched with a mismatch, $failed failed otherwise, $((SECONDS - started)) s"

# Expect every run to pass, or a mismatch in at least one run on a broken design
if [ "$expect" = mismatch ]; then
    if [ $mismatched -gt 0 ] && [ $failed -eq 0 ]; then
        echo "TRANSACTIONS FAIL AS EXPECTED on $patch"
        exit 0
    fi
    echo "TRANSACTIONS BROKEN CHECK FAIL: no mismatch found with $patch, or a run failed otherwise"
    exit 1
fi
if [ $mismatched -eq 0 ] && [ $failed -eq 0 ]; then
    echo "TRANSACTIONS PASS"
    exit 0
fi
echo "TRANSACTIONS FAIL"
exit 1
