#!/bin/bash
# Gate-level activity run with Poppy

# Arguments: NETLIST TEST WORK_DIR THREADS SEED CASE_DIR
# POWER_BENCH_DIR names the bench folder (default tb), POWER_PERIOD_NS the clk period (default the bench's own).
set -euo pipefail
root=$(pwd)
bench_name=${POWER_BENCH_DIR:-tb}
bench_dir=$(realpath "$bench_name")
netlist=$(realpath "$1")
test=$2
work=$(realpath -m "$3")
threads=${4:-4}
seed=${5:-1}
cases=$(realpath "${6:-tests/cases}")
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/simulation"

# Map every threshold flavour to the kit's models
# The kit ships behavioural models for the RVT cells only. LVT and SLVT cells have the same function, so a
# copy of the netlist names the RVT models. Instance and net names stay as they are, so that the dump
# matches the netlist that power analysis reads.
sim_netlist=$work/simulation/netlist_models.v
if [ ! -f "$sim_netlist" ] || [ "$netlist" -nt "$sim_netlist" ]; then
    echo "mapping cells of $netlist to the kit's models"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$sim_netlist.new"
    mv "$sim_netlist.new" "$sim_netlist"
fi

# Dump the nets of the design under test
# Depth 1 gives every net of the flat netlist and no cell internals. Each net carries the activity of
# all the pins on it.
cat > "$work/simulation/activity_dump.v" <<'VERILOG'
// Activity dump

module activity_dump;
  string path;
  initial begin
    if (!$value$plusargs("activity_vcd=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(1, sculptor_bse_tb.dut);
  end
endmodule
VERILOG

# List the sources
# The kit's models set a precision of 10 ps, which the files after them would keep, so the bench gets
# 1 ps again: at 0.8333 ns its half period of 416.65 ps would otherwise round to 420 ps.
echo '`timescale 1ns/1ps' > "$work/simulation/bench_timescale.v"
cat > "$work/simulation/files.f" <<EOF
$models/asap7sc7p5t_AO_RVT_TT_201020.v
$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$models/asap7sc7p5t_OA_RVT_TT_201020.v
$models/asap7sc7p5t_SEQ_RVT_TT_220101.v
$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$bench_dir/fakeram7_256x32.v
$sim_netlist
$work/simulation/bench_timescale.v
$bench_dir/apb_master.sv
$bench_dir/forward_checker.sv
$bench_dir/steering_monitor.sv
$bench_dir/sculptor_bse_tb.sv
$work/simulation/activity_dump.v
EOF

# Link the case folder into a working folder of its own
# The bench reads its cases from tests/cases under the folder it runs in, so a data set other than the
# committed cases is linked in there.
bench=$work/simulation/bench
mkdir -p "$bench/tests"
ln -sfn "$cases" "$bench/tests/cases"
for file in "$bench/tests/cases/$test.cmd.hex" "$bench/tests/cases/$test.exp.hex"; do
    if [ ! -f "$file" ]; then
        echo "no case file $file" >&2
        exit 1
    fi
done
cd "$bench"

# Run the testbench without cell delays from a random start
# Flops start at random values, as on silicon. From X, the flops that no reset reaches stayed unknown, and
# 45% of the nets were unknown in the window of prach16, so their activity was lost. One seed sets the
# start values, the bench's own draws (+seed) and the simulator's draws for the other threads, such as
# the forward bus words.
echo "simulating +test=$test with seed $seed on $netlist with $threads threads, bench $bench_name, cases from $cases"
echo "simulator $(poppy --version | head -1 | cut -d' ' -f2-) of tools/README.rst, zero delay, flops start at random values (seed $seed), bench $bench_name with seed $seed" \
    > "$work/$test.simulator"
exec poppy sim -f "$work/simulation/files.f" --top sculptor_bse_tb --top activity_dump \
    --threads "$threads" --build-threads "$threads" -nospecify --timescale 1ns/1ps --seed "$seed" \
    --two-state=random:"$seed" --two-state-module sculptor_bse \
    --cache "$work/simulation/cache" "+test=$test" "+seed=$seed" "+activity_vcd=$work/$test.vcd" \
    ${POWER_PERIOD_NS:+"+period_ns=$POWER_PERIOD_NS"}
