#!/usr/bin/env bash
# Equivalence of a layout database's netlist with the RTL, by eqcheck.
# usage: tools/equivalence.sh DATABASE.odb [OUT_DIR]
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with reference and netlist one level below.
set -euo pipefail

database=$(realpath "$1")
out=$(realpath -m "${2:-build/equivalence}")
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$out/ref" "$out/net"
out=$(realpath "$out")

# libraries
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
for macro in 512x16 256x16 64x64 256x32; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

# reference from the RTL
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top unfolder_chip "${lib_flags[@]}" -o "$out/ref/ref.v" --findings "$out/ref/findings.txt" "${files[@]/#/$root/}" \
  > "$out/ref.log" 2>&1

# netlist of the database; bond pads have no function and no Liberty
cat > "$out/write_netlist.tcl" <<TCL
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match bondpad* [[\$inst getMaster] getName]]} {
    odb::dbInst_destroy \$inst
  }
}
write_verilog $out/net/netlist.v
TCL
laypnr -exit -no_splash -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# a deliberate fault, when asked for, to show that the check fails
if [[ -n "${EQUIVALENCE_FAULT:-}" ]]; then
  sed -i "0,/sg13g2_and2_1 /s//sg13g2_or2_1 /" "$out/net/netlist.v"
fi

# job: functional mode, every clock listed, glitches not checked with several clocks
{
  echo "input_paths:"
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
  echo "  - ['net/netlist.v', 'ref/ref.v.boxes']"
  echo "verilog_design1_top: 'unfolder_chip'"
  echo "verilog_design2_top: 'unfolder_chip'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'adc_clk', 'spi_sclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "budget_wall_s: 900"
  echo "threads: 4"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep "Verdict" run.log || tail -5 run.log
exit $status
