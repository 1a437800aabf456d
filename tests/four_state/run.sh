#!/bin/bash
# Four-state reset check

set -u

# Simulator command
# It is called as COMMAND FILE_LIST TOP SEED START [PLUSARGS], where START is "unknown" to
# start every flop at X or "random" to start every flop of the design at a random value.
simulator=${FOUR_STATE_SIMULATOR:?FOUR_STATE_SIMULATOR is not set, see tools/README.rst}

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FOUR_STATE_DIR:-$root/build/four_state}
design=${FOUR_STATE_DESIGN:-design.json}
mkdir -p "$work"
cd "$root" || exit 1

# List the sources, after a file of the level's defines
# Each kit cell that the RTL instantiates has a model of its own name here.
python3 -c '
import glob, json, sys
design = json.load(open(sys.argv[1]))
with open(sys.argv[2], "w") as defines:
    for name in design.get("defines") or []:
        defines.write(f"`define {name}\n")
files = [sys.argv[2]] + design["files"] + ["tb/fakeram7_256x32.v"]
files += sorted(glob.glob("tests/four_state/*_ASAP7_75t_L.v")) + ["tests/four_state/four_state_tb.sv"]
print("\n".join(files))
' "$design" "$work/defines.v" > "$work/files.f" || exit 1

failures=0

# Run and judge one simulation
run() {
    local label=$1
    local expected=$2
    shift 2
    echo "four-state: $label"
    $simulator "$work/files.f" four_state_tb "$@" > "$work/$label.log" 2>&1
    local status=$?
    local verdict=fail
    if [ $status -eq 0 ] && grep -q "^FOUR STATE PASS" "$work/$label.log"; then
        verdict=pass
    fi
    if [ $verdict = "$expected" ]; then
        echo "four-state: $label gives $verdict as expected"
    else
        echo "four-state: $label gives $verdict, expected $expected (see $work/$label.log)"
        failures=$((failures + 1))
    fi
}

# Reset from each start
run reset_from_unknown pass 1 unknown
for seed in 1 2 3; do
    run reset_from_random_$seed pass $seed random
done

# Skip the reset
# This run must fail, which shows on every use that the check can fail.
run no_reset fail 1 unknown +bad

if [ $failures -ne 0 ]; then
    echo "four-state: FAIL ($failures runs)"
    exit 1
fi
echo "four-state: PASS"
