#!/bin/bash
# Four-state simulation with Poppy

# Arguments: FILE_LIST TOP SEED START [PLUSARGS]
list=$1
top=$2
seed=$3
start=$4
shift 4

# Start every flop of the design at a random value, or leave all at X
options=()
if [ "$start" = random ]; then
    options=(--two-state=random:"$seed" --two-state-module sculptor_bse)
fi

exec poppy sim -f "$list" --top "$top" --seed "$seed" "${options[@]}" "$@"
