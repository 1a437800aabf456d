#!/bin/bash
# Testbench at another lane count

set -u

# Simulator command
# It is called as COMMAND FILE_LIST TOP LANES SEED [PLUSARGS], sets the parameter LANES of the top and
# must exit with a nonzero status when the run reports an error.
simulator=${BENCH_LANES_SIMULATOR:?BENCH_LANES_SIMULATOR is not set, see tools/README.rst}

root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${1:?give the lane count and the tests}
shift
if [ $# -eq 0 ]; then
    echo "bench-lanes: no test given"
    exit 1
fi
work=${BENCH_LANES_DIR:-$root/build/bench_lanes}
design=${BENCH_LANES_DESIGN:-design.json}
mkdir -p "$work"
cd "$root" || exit 1

# List the sources, after a file of the level's defines
# Each kit cell that the RTL instantiates has a model of its own name in tests/four_state.
python3 - "$design" "$work/defines.v" > "$work/files.f" <<'LIST' || exit 1
import glob, json, sys
design = json.load(open(sys.argv[1]))
with open(sys.argv[2], "w") as defines:
    for name in design.get("defines") or []:
        defines.write(f"`define {name}\n")
files = [sys.argv[2]] + design["files"] + ["tb/fakeram7_256x32.v"]
files += sorted(glob.glob("tests/four_state/*_ASAP7_75t_L.v"))
files += design["bench"]["files"] + ["tb/sculptor_bse_lanes.sv"]
print("\n".join(files))
LIST
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Run and judge each test as sign-off judges a run
failures=0
for test in "$@"; do
    log=$work/$test.log
    started=$SECONDS
    echo "bench-lanes: $test at $lanes lanes"
    "$simulator" "$work/files.f" sculptor_bse_lanes "$lanes" 1 "+test=$test" "+period_ns=$period" > "$log" 2>&1
    status=$?
    grep "^FIGURE" "$log"
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
        echo "bench-lanes: $test passes at $lanes lanes ($((SECONDS - started)) s)"
    else
        echo "bench-lanes: $test FAILS at $lanes lanes with status $status ($((SECONDS - started)) s), see $log"
        grep -m 10 "ERROR\|BENCH FAIL" "$log"
        failures=$((failures + 1))
    fi
done

if [ $failures -ne 0 ]; then
    echo "bench-lanes: FAIL ($failures of $# tests)"
    exit 1
fi
echo "bench-lanes: PASS ($# tests at $lanes lanes)"
