#!/usr/bin/env bash
# Redundancy proofs of the fault list's RE faults by eqcheck, each faulty netlist against the fault-free one
# usage: tools/prove_redundant.sh NETLIST.v FAULTS.txt OUT_DIR TOP "LIBERTY ..." [redundant_faults.py options]
set -uo pipefail

netlist=$(realpath "$1")
faults=$(realpath "$2")
out=$(realpath -m "$3")
top=$4
read -r -a libs <<< "$5"
shift 5
here=$(cd "$(dirname "$0")/.." && pwd)
budget=${PROOF_BUDGET_S:-900}
scan_enable="scan_en: 0, "
scan_enable_note="held at 0"
for option in "$@"; do
  if [[ $option == --scan-enable ]]; then
    scan_enable=""
    scan_enable_note="free"
  fi
done
jobs=${PROOF_JOBS:-4}
verdict() {
  echo "redundancy proofs: $1: $2"
}
for input in "$netlist" "$faults" "${libs[@]}"; do
  if [[ ! -f "$input" ]]; then
    verdict "cannot run, no $input" FAIL
    exit 1
  fi
done
command -v eqcheck > /dev/null || { verdict "cannot run, no eqcheck on PATH" FAIL; exit 1; }

rm -rf "$out"
mkdir -p "$out"
python3 "$here/scripts/redundant_faults.py" --netlist "$netlist" --faults "$faults" --top "$top" --out "$out" "$@" \
  || { verdict "cannot run, no faulty netlists written" FAIL; exit 1; }

# One folder a proof, with its inputs one folder below. Each fault is proved twice, registers paired
# and compared in one frame with the test protocol's constants: in a capture (rst_n 1), and in a
# reset pattern (rst_n 0, clk low), for which every flop holds its state through its own data pins.
# The clock gates are taken as enables: in a capture each latch is open while clk is low, so a flop
# behind a gate that stays shut keeps its state whatever its data input, which the default compare
# at the data pin would count as a difference. With --scan-enable, scan_en is left free, since those
# faults are claimed to have no effect in shift either.
liberty=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')
runs=()
while read -r name _; do
  for kind in capture reset; do
    run=$out/runs/$name/$kind
    mkdir -p "$run/good" "$run/fault" "$run/lib"
    netlist_file=$([[ $kind == capture ]] && echo netlist.v || echo hold.v)
    reset_value=$([[ $kind == capture ]] && echo 1 || echo 0)
    ln "$out/good/$netlist_file" "$run/good/netlist.v"
    ln "$out/$name/$netlist_file" "$run/fault/netlist.v"
    ln "$out/lib/pads.v" "$run/lib/pads.v"
    cat > "$run/job.yaml" <<YAML
input_paths:
  - ['good/netlist.v', 'lib/pads.v']
  - ['fault/netlist.v', 'lib/pads.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
registers: paired
mode: strict
clock: ['clk']
control_rule: off
clock_gates: as_enables
constants: {${scan_enable}test_mode: 1, adc_clk: 0, spi_sclk: 0, rst_n: $reset_value}
budget_wall_s: $budget
threads: 1
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
YAML
    runs+=("$run")
  done
done < "$out/chosen.txt"

# Four proofs at a time, one thread each; the wall budget is also enforced from outside
started=$(date +%s)
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I {} bash -c \
  'cd "$1" && timeout $(( $2 + 120 )) eqcheck --config job.yaml > run.log 2>&1; echo $? > status' _ {} "$budget"
elapsed=$(( $(date +%s) - started ))

outcome() {
  local run=$1 status
  status=$(cat "$run/status" 2>/dev/null || echo none)
  case $status in
    0) echo "equal" ;;
    1) echo "differs, $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why", ""))' \
         "$run/report.json" 2>/dev/null)" ;;
    2|124) echo "undecided (exit $status)" ;;
    *) echo "did not run (exit $status, see $run/run.log)" ;;
  esac
}
proved=0
undecided=0
different=0
broken=0
while read -r name rest; do
  capture=$(cat "$out/runs/$name/capture/status" 2>/dev/null || echo none)
  reset=$(cat "$out/runs/$name/reset/status" 2>/dev/null || echo none)
  if [[ $capture == 0 && $reset == 0 ]]; then
    proved=$((proved + 1))
    echo "  $name $rest: proved redundant in capture and reset patterns"
    continue
  fi
  if [[ $capture == 1 || $reset == 1 ]]; then
    different=$((different + 1))
  elif [[ $capture =~ ^(0|2|124)$ && $reset =~ ^(0|2|124)$ ]]; then
    undecided=$((undecided + 1))
  else
    broken=$((broken + 1))
  fi
  echo "  $name $rest: not proved; capture: $(outcome "$out/runs/$name/capture"); reset pattern: $(outcome "$out/runs/$name/reset")"
done < "$out/chosen.txt"
total=$(wc -l < "$out/chosen.txt")
echo "Proofs: $total faults, two each, $jobs at a time, budget $budget s each, $elapsed s in all; registers paired, clock gates as enables, scan_en $scan_enable_note"
summary="$proved of $total proved, $different with a difference, $undecided undecided, $broken not run"
if [[ $proved -eq $total && $total -gt 0 ]]; then
  verdict "$summary" pass
else
  verdict "$summary" FAIL
  exit 1
fi
