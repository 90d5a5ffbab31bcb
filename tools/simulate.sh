#!/bin/bash
# Four-state simulation of a file list with the team's simulator: simulate.sh FILES.f TOP LOG [SECONDS]
# Exit status is the simulator's: 0 only when the testbench ends without an error.

files=$1
top=$2
log=$3
seconds=${4:-1800}

timeout "$seconds" poppy sim -f "$files" --top "$top" --seed 1 --threads 1 -nospecify --timescale 1ns/1ps > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "simulation ran over $seconds s" >> "$log"
fi
exit $status
