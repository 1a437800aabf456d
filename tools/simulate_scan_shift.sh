#!/bin/bash
# Scan shift simulation with Poppy

# Arguments: FILE_LIST
list=$1

# Run the netlist without its specify blocks
# The shift needs no delays. Four threads keep the run within its share of the machine, and a run
# past 20 minutes is stopped and fails.
exec timeout 1200 poppy sim -f "$list" --top scan_shift_tb --seed 1 --threads 4 --build-threads 4 -nospecify
