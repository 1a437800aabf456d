#!/bin/bash
# Testbench at another lane count with Poppy

# Arguments: FILE_LIST TOP LANES SEED [PLUSARGS]
list=$1
top=$2
lanes=$3
seed=$4
shift 4

# Set the lane count on the top, whose configuration hands it to the design
# Files without a timescale take the bench's 1 ns / 1 ps from design.json.
exec poppy sim -f "$list" --top "$top" -G LANES="$lanes" --seed "$seed" --timescale 1ns/1ps --threads 1 \
    --build-threads 4 "$@"
