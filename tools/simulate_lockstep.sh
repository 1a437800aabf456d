#!/bin/bash
# Lockstep simulation with Poppy

# Arguments: FILE_LIST TOP SEED [PLUSARGS]
list=$1
top=$2
seed=$3
shift 3

# Run each simulation on one thread, because the runs go side by side
# Files without a timescale take the bench's 1 ns / 1 ps from design.json.
exec poppy sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads 1 --build-threads 1 "$@"
