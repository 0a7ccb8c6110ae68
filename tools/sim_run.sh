#!/bin/sh
# ------------------------------------------------------------------
# sim_run.sh  Four-state simulation of one testbench
# ------------------------------------------------------------------
# Usage: tools/sim_run.sh FILE_LIST TOP LOG [DEFINE...]
# FILE_LIST holds one source a line; a line "-v FILE" reads a cell
# library whose modules are never tops. The kit's cell models run
# without their specify blocks, as zero-delay RTL does.

set -e
file_list=$1
top=$2
log=$3
shift 3

defines=""
for define in "$@"; do
    defines="$defines -D $define"
done

exec poppy sim -f "$file_list" --top "$top" --seed 1 --threads 1 --build-threads 2 \
    --timescale 1ns/1ps -nospecify $defines > "$log" 2>&1
