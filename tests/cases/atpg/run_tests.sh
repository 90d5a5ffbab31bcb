#!/usr/bin/env bash
# Unit tests of the pattern generator: bash run_tests.sh ATPG LIBERTY WORK good|bad
set -u
atpg=$1
liberty=$2
work=$3
mode=$4
cases=$(dirname "$0")
passed=0
failed=0
mkdir -p "$work"

# Classes of the named faults after a full run
run_classes() {
  local name=$1 chains=$2 expect=$3 label=${4:-$1}
  local out=$work/$mode/$label
  mkdir -p "$out"
  "$atpg" --liberty "$liberty" --netlist "$cases/$name.v" --chains "$chains" --out "$out" --threads 2 \
    --expect "$expect" > "$out/expect.log" 2> "$out/run.log"
}

# Good-machine unload of hand-written patterns, each listed line must appear
run_listing() {
  local name=$1 chains=$2 listing=$3 label=${4:-$1}
  local out=$work/$mode/$label
  mkdir -p "$out"
  "$atpg" --liberty "$liberty" --netlist "$cases/$name.v" --chains "$chains" --out "$out" \
    --simulate "$cases/$name.patterns" > "$out/listing.log" 2> "$out/run.log" || return 1
  local missing=0
  while read -r line; do
    grep -Fxq "$line" "$out/listing.txt" || { echo "$line" >> "$out/missing.txt"; missing=1; }
  done < "$listing"
  return $missing
}

report() {
  local name=$1 status=$2 detail=$3
  if [ "$status" -eq 0 ]; then
    echo "$name: pass ($detail)"
    passed=$((passed + 1))
  else
    echo "$name: FAIL ($detail)"
    failed=$((failed + 1))
  fi
}

# First mismatch, or what was compared
reason() {
  local out=$work/$mode/$1
  local first
  first=$({ grep -h "MISMATCH\|error" "$out/expect.log" "$out/run.log" 2>/dev/null; cat "$out/missing.txt" 2>/dev/null; } | head -1)
  if [ -n "$first" ]; then
    echo "$first"
    return
  fi
  local classes=0 values=0
  [ -f "$out/expect.log" ] && classes=$(grep -c "^expected" "$out/expect.log")
  [ -f "$out/listing.txt" ] && values=$(grep -c . "${2:-$cases/$1.listing}")
  echo "$classes fault classes and $values unloaded values as worked out by hand"
}

rm -rf "${work:?}/$mode"
if [ "$mode" = good ]; then
  run_classes wide_and "$cases/wide_and.chains" "$cases/wide_and.expect"
  report "wide AND found by the search, not by random loads" $? "$(reason wide_and)"
  run_classes redundant "$cases/redundant.chains" "$cases/redundant.expect"
  report "redundant AND output proven redundant" $? "$(reason redundant)"
  run_listing gated "$cases/gated.chains" "$cases/gated.listing" && run_classes gated "$cases/gated.chains" "$cases/gated.expect"
  report "cell behind a closed clock gate holds its load" $? "$(reason gated)"
  run_listing falling "$cases/falling.chains" "$cases/falling.listing"
  report "falling-edge cell captures after the rising edge" $? "$(reason falling)"
  run_listing black_box "$cases/black_box.chains" "$cases/black_box.listing" && run_classes black_box "$cases/black_box.chains" "$cases/black_box.expect"
  report "SRAM output unknown and masked, SRAM-only faults AU" $? "$(reason black_box)"
  run_classes idle_enable "$cases/idle_enable.chains" "$cases/idle_enable.expect"
  report "scan enable of a cell with data and scan data on one net redundant" $? "$(reason idle_enable)"
  run_classes ram_one_cycle "$cases/ram_one_cycle.chains" "$cases/ram_one_cycle.expect"
  report "SRAM data input stuck at 0 and 1 detected by multi-pulse patterns (one-cycle wrapper)" $? "$(reason ram_one_cycle)"
  run_classes ram_two_cycle "$cases/ram_two_cycle.chains" "$cases/ram_two_cycle.expect"
  report "SRAM address input stuck at 0 and 1 detected by multi-pulse patterns (two-cycle wrapper)" $? "$(reason ram_two_cycle)"
  run_classes ram_one_cycle "$cases/ram_one_cycle.chains" "$cases/ram_write_stuck.expect" ram_write_stuck
  report "SRAM write enable stuck at 0 only possibly detected (PT)" $? "$(reason ram_write_stuck)"
  run_listing ram_one_cycle "$cases/ram_one_cycle.chains" "$cases/ram_one_cycle.listing" ram_rule
  report "A_BIST_EN change next to an access reported, written word read back" $? "$(reason ram_rule "$cases/ram_one_cycle.listing")"
elif [ "$mode" = bad ]; then
  run_classes wide_and "$cases/wide_and.chains" "$cases/wide_and.bad.expect"
  report "wide AND expected from random loads" $? "$(reason wide_and)"
  run_classes redundant "$cases/redundant.chains" "$cases/redundant.bad.expect"
  report "redundant AND output expected detected" $? "$(reason redundant)"
  run_listing gated "$cases/gated.chains" "$cases/gated.bad.listing"
  report "cell behind a closed clock gate expected to capture" $? "$(reason gated)"
  run_listing falling "$cases/falling.bad.chains" "$cases/falling.listing"
  report "falling-edge cell listed as rising in the chain list" $? "$(reason falling)"
  run_listing black_box "$cases/black_box.chains" "$cases/black_box.bad.listing"
  report "SRAM output expected known" $? "$(reason black_box)"
  run_classes idle_enable "$cases/idle_enable.chains" "$cases/idle_enable.bad.expect"
  report "scan enable of a cell with data and scan data on one net expected undetected" $? "$(reason idle_enable)"
  run_classes ram_one_cycle "$cases/ram_one_cycle.chains" "$cases/ram_one_cycle.bad.expect"
  report "SRAM data input expected untestable" $? "$(reason ram_one_cycle)"
  run_classes ram_two_cycle "$cases/ram_two_cycle.chains" "$cases/ram_two_cycle.bad.expect"
  report "SRAM address input expected untestable" $? "$(reason ram_two_cycle)"
  run_classes ram_one_cycle "$cases/ram_one_cycle.chains" "$cases/ram_write_stuck.bad.expect" ram_write_stuck
  report "SRAM write enable stuck at 0 expected detected" $? "$(reason ram_write_stuck)"
  run_listing ram_one_cycle "$cases/ram_one_cycle.chains" "$cases/ram_one_cycle.bad.listing" ram_rule
  report "A_BIST_EN change next to an access expected to keep the rule" $? "$(reason ram_rule "$cases/ram_one_cycle.bad.listing")"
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
