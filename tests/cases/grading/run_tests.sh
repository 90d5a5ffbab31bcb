#!/usr/bin/env bash
# Unit tests of the fault grading: bash run_tests.sh GRADING LIBERTY WORK good|bad
set -u
grading=$1
liberty=$2
work=$3
mode=$4
cases=$(dirname "$0")
passed=0
failed=0
rm -rf "${work:?}/$mode"
mkdir -p "$work/$mode"

# Grade with a functional test and look for the listed lines of graded.txt
# (class instance pin value period); design=NAME takes NAME.v and NAME.faults
grade() {
  local name=$1 stil=$2 start=$3 faults=$4 netlist=${design:-memory}
  shift 4
  local out=$work/$mode/$name
  mkdir -p "$out"
  local extra=()
  [ -n "$faults" ] && extra=(--faults "$cases/$faults")
  "$grading" --liberty "$liberty" --netlist "$cases/$netlist.v" --fault-list "$cases/$netlist.faults" \
    --stil "$cases/$stil" --start "$start" --out "$out" "${extra[@]}" 2> "$out/run.log" || {
    grep -m1 "error" "$out/run.log" > "$out/reason.txt"
    return 1
  }
  local line
  for line in "$@"; do
    awk -v want="$line" '{ if ($1 " " $2 " " $3 " " $4 " " $5 == want) found = 1 } END { exit !found }' "$out/graded.txt" || {
      echo "missing: $line" > "$out/reason.txt"
      return 1
    }
  done
  echo "$# graded lines as worked out by hand" > "$out/reason.txt"
}

# The grading must stop on this functional test
refuse() {
  local name=$1 stil=$2
  local out=$work/$mode/$name
  mkdir -p "$out"
  if "$grading" --liberty "$liberty" --netlist "$cases/memory.v" --fault-list "$cases/memory.faults" \
    --stil "$cases/$stil" --out "$out" 2> "$out/run.log"; then
    echo "accepted" > "$out/reason.txt"
    return 1
  fi
  grep -q "differs from the expected values" "$out/run.log" || {
    echo "stopped for another reason: $(grep -m1 error "$out/run.log")" > "$out/reason.txt"
    return 1
  }
  echo "stopped at$(grep -m1 -A1 "differs from the expected values" "$out/run.log" | tail -1)" > "$out/reason.txt"
}

report() {
  local title=$1 status=$2 name=$3
  local detail
  detail=$(tr '\n' ' ' < "$work/$mode/$name/reason.txt" | sed 's/ *$//')
  if [ "$status" -eq 0 ]; then
    echo "$title: pass ($detail)"
    passed=$((passed + 1))
  else
    echo "$title: FAIL ($detail)"
    failed=$((failed + 1))
  fi
}

# The flag shows enable_q when test_mode is stuck at 1: enable_q is loaded at
# the edge of period 2 and strobed in period 3.
if [ "$mode" = good ]; then
  grade detected memory.stil background "" "DF u_flag A 1 3"
  report "flag fault detected at period 3" $? detected
  grade constants memory.stil background "" "NE u_flag B 0 -" "NE u_data0 SCD 1 -"
  report "faults behind test_mode = 0 and scan_en = 0 not simulated (NE)" $? constants
  grade write_background memory.stil background "" "DF u_wen X 0 9" &&
    grade write_unknown memory.stil unknown memory.plants "PF u_wen X 0 -"
  status=$?
  [ -f "$work/$mode/write_unknown/reason.txt" ] && cp "$work/$mode/write_unknown/reason.txt" "$work/$mode/write_background/reason.txt"
  report "write enable stuck at 0: DF from the background, PF from an unknown start" $status write_background
  # The read register holds the background from the memory test, so with the
  # read enable stuck at 0 it shows 10 where 01 is read back (period 7)
  design=register grade read_background register.stil background "" "DF u_ren Y 0 7" &&
    design=register grade read_unknown register.stil unknown "" "PF u_ren Y 0 -"
  status=$?
  [ -f "$work/$mode/read_unknown/reason.txt" ] && cp "$work/$mode/read_unknown/reason.txt" "$work/$mode/read_background/reason.txt"
  report "read enable stuck at 0: DF from the background in the read register, PF from an unknown start" $status read_background
  # u_enable's clock stuck at 0 keeps enable_q at 0, so no word is written and
  # q[0] is wrong at period 9; as a clock-network fault it counts only as PF
  grade clock memory.stil background "" "PF u_enable CLK 0 -" &&
    grep -q "Clock-network faults with a definite mismatch, counted as PF: 1 / 1" "$work/$mode/clock/report.txt" ||
    { echo "the clock fault was not capped" > "$work/$mode/clock/reason.txt"; false; }
  report "clock-network fault with a definite mismatch counted as PF" $? clock
  refuse refused memory_wrong.stil
  report "good machine against a flipped expected bit refused" $? refused
elif [ "$mode" = bad ]; then
  grade detected memory.stil background "" "DF u_flag A 1 4"
  report "flag fault expected at period 4" $? detected
  grade constants memory_test_mode.stil background "" "NE u_flag B 0 -" "NE u_data0 SCD 1 -"
  report "NE expected from a test that raises test_mode" $? constants
  grade write_background memory_no_read.stil background "" "DF u_wen X 0 9"
  report "write enable stuck at 0 expected DF from a test without the read-back" $? write_background
  design=register grade read_unknown register.stil unknown "" "DF u_ren Y 0 7"
  report "read enable stuck at 0 expected DF from an unknown start" $? read_unknown
  grade clock memory.stil background "" "DF u_enable CLK 0 9"
  report "clock-network fault expected DF" $? clock
  refuse refused memory.stil
  report "matching expected values expected refused" $? refused
else
  echo "mode must be good or bad"
  exit 2
fi

echo "$passed passed, $failed failed"
if [ "$mode" = good ]; then
  [ "$failed" -eq 0 ]
else
  # Every test must fail on its bad input
  [ "$passed" -eq 0 ]
fi
