#!/bin/bash
# Four-state simulation with the layout's delays on the instance dut: simulate_sdf.sh FILES.f TOP LOG SDF slow|fast [SECONDS]
# Exit status is the simulator's.

files=$1
top=$2
log=$3
sdf=$4
corner=$5
seconds=${6:-1800}
case $corner in
  slow) pick=max ;;
  fast) pick=min ;;
  *) echo "simulate_sdf.sh: corner $corner is neither slow nor fast" > "$log"; exit 2 ;;
esac

# A timing violation turns the notifier over, so that the flop goes unknown and the check sees it.
# Every violation is also listed beside the log.
timeout "$seconds" poppy sim -f "$files" --top "$top" --seed 1 --threads 1 --timescale 1ns/1ps \
  -sdf "$pick:$top.dut=$sdf" -neg_tchk -tchk_xgen -tchk_report "${log%.log}_violations.txt" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "simulation ran over $seconds s" >> "$log"
fi
exit $status
