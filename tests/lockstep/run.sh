#!/bin/bash
# Lockstep simulation against release 1.3

set -u

# Simulator command
# It is called as COMMAND FILE_LIST TOP SEED [PLUSARGS] and must exit with a nonzero status when a
# run reports an error.
simulator=${LOCKSTEP_SIMULATOR:?LOCKSTEP_SIMULATOR is not set, see tools/README.rst}

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LOCKSTEP_DIR:-$root/build/lockstep}
reference=${LOCKSTEP_REFERENCE:-22f26b8}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4}
cycles=${LOCKSTEP_CYCLES:-5000000}
jobs=${LOCKSTEP_JOBS:-4}
patch=${LOCKSTEP_PATCH:-}
reference_patch=${LOCKSTEP_REFERENCE_PATCH-tests/lockstep/order_and_resets.patch}
expect=${LOCKSTEP_EXPECT:-pass}
cd "$root" || exit 1
rm -rf "$work"
mkdir -p "$work/runs"

# Copy both designs with their modules renamed
patch_option=()
if [ -n "$patch" ]; then
    patch_option=(--patch "$patch")
fi
reference_option=()
if [ -n "$reference_patch" ]; then
    reference_option=(--patch "$reference_patch")
fi
python3 scripts/lockstep_reference.py --commit "$reference" --prefix ref13_ --out "$work/reference" \
    "${reference_option[@]}" > "$work/reference.log" 2>&1 || { cat "$work/reference.log"; exit 1; }
python3 scripts/lockstep_reference.py --prefix new_ --out "$work/checkout" "${patch_option[@]}" \
    > "$work/checkout.log" 2>&1 || { cat "$work/checkout.log"; exit 1; }
tail -n 1 "$work/reference.log" "$work/checkout.log" | grep "^lockstep"

# List the sources of the pair, then each bench
{
    ls tests/four_state/*_ASAP7_75t_L.v
    echo tb/fakeram7_256x32.v
    cat "$work/checkout/files.f" "$work/reference/files.f"
    echo tests/lockstep/sculptor_bse.sv
} > "$work/pair.f"
python3 - > "$work/bench_files.txt" <<'EOF' || exit 1
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))
EOF
cat "$work/pair.f" "$work/bench_files.txt" > "$work/bench.f"
{ cat "$work/pair.f"; echo tests/lockstep/lockstep_traffic_tb.sv; } > "$work/traffic.f"

# Take the bench's runs as sign-off runs them, with the first clock's period last
python3 - > "$work/runs.txt" <<'EOF' || exit 1
import json
design = json.load(open("design.json"))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
for plusargs in bench["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    print(f"bench_{name}|{bench['top']}|{plusargs} +period_ns={period}")
EOF
for seed in $seeds; do
    echo "traffic_seed_$seed|lockstep_traffic_tb|+seed=$seed +cycles=$cycles" >> "$work/runs.txt"
done
echo "lockstep: $(wc -l < "$work/runs.txt") runs, $jobs at a time, in $work/runs"

# Run one line of the run list
run_one() {
    local name top plusargs list
    IFS='|' read -r name top plusargs <<< "$1"
    list=$work/bench.f
    if [ "$top" = lockstep_traffic_tb ]; then
        list=$work/traffic.f
    fi
    # shellcheck disable=SC2086
    "$simulator" "$list" "$top" 1 $plusargs > "$work/runs/$name.log" 2>&1
    echo $? > "$work/runs/$name.status"
    echo "lockstep: $name finished with status $(cat "$work/runs/$name.status")"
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
# A run passes with status 0, LOCKSTEP PASS and its bench's own pass line. A mismatch is a line that
# the wrapper prints at the first differing output.
passed=0
mismatched=0
failed=0
while IFS='|' read -r name top plusargs; do
    log=$work/runs/$name.log
    status=$(cat "$work/runs/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = 0 ] && grep -q "^LOCKSTEP PASS" "$log" && grep -q "^\(BENCH\|TRAFFIC\) PASS" "$log"; then
        passed=$((passed + 1))
        echo "lockstep: $name passes ($(grep -h "^LOCKSTEP PASS" "$log"))"
    elif grep -q "LOCKSTEP MISMATCH" "$log"; then
        mismatched=$((mismatched + 1))
        echo "lockstep: $name MISMATCH, first: $(grep -m 1 -o "LOCKSTEP MISMATCH.*" "$log")"
    else
        failed=$((failed + 1))
        echo "lockstep: $name FAILS with status $status and no mismatch (see $log)"
        grep -m 5 -i "error" "$log"
    fi
done < "$work/runs.txt"
echo "lockstep: $passed passed, $mismatched with a mismatch, $failed failed otherwise, $((SECONDS - started)) s"

# Expect every run to pass, or a mismatch in at least one run on a broken design
if [ "$expect" = mismatch ]; then
    if [ $mismatched -gt 0 ] && [ $failed -eq 0 ]; then
        echo "LOCKSTEP FAILS AS EXPECTED on $patch"
        exit 0
    fi
    echo "LOCKSTEP BROKEN CHECK FAIL: no mismatch found with $patch"
    exit 1
fi
if [ $mismatched -eq 0 ] && [ $failed -eq 0 ]; then
    echo "LOCKSTEP PASS"
    exit 0
fi
echo "LOCKSTEP FAIL"
exit 1
