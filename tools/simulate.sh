#!/usr/bin/env bash
set -euo pipefail

# A netlist runs without the cells' specify blocks, so with zero delay and no timing checks.
options=()
if [[ ${1:-} == --netlist ]]; then
    options+=(-nospecify)
    shift
fi
work=$1
top=$2
shift 2

mkdir -p "$work/cache"
exec poppy sim --threads "${SIM_THREADS:-1}" --seed "${SIM_SEED:-1}" --cache "$work/cache" \
    --timescale 1ns/1ps --top "$top" "${options[@]}" "$@"
