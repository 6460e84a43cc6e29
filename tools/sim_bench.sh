#!/bin/sh
# Runs one RTL testbench with poppy: sim_bench.sh FILE_LIST TOP [ARGUMENTS...]
# Four states, a fixed seed and two threads; plusargs and defines follow the top.
set -e
file_list=$1
top=$2
shift 2
exec poppy sim --threads "${SIM_THREADS:-2}" --seed 1 --timescale 1ns/1ps -f "$file_list" --top "$top" "$@"
