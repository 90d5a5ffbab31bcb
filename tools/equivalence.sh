#!/usr/bin/env bash
# Equivalence of a layout database's netlist with the RTL, by eqcheck.
# usage: tools/equivalence.sh DATABASE.odb [OUT_DIR] [DESIGN_JSON]
# The design description gives the RTL, its defines, the top and the SRAMs, so
# the placed database of either product can be checked.
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with reference and netlist one level below.
set -euo pipefail

database=$(realpath "$1")
out=$(realpath -m "${2:-build/equivalence}")
design=${3:-design.json}
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$out/ref" "$out/net" "$out/lib"
out=$(realpath "$out")

# top, sources, defines and SRAMs of the build
field() {
  python3 - "$design" "$1" <<'PY'
import json, sys
value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []
if isinstance(value, dict):
    value = [name if item in (None, "") else f"{name}={item}" for name, item in value.items()]
print("\n".join([value] if isinstance(value, str) else value))
PY
}
top=$(field top)
mapfile -t files < <(field files)
mapfile -t defines < <(field defines)
mapfile -t macros < <(field macros)
if [[ -z "$top" || ${#files[@]} -eq 0 || ${#macros[@]} -eq 0 ]]; then
  echo "equivalence: cannot run: $design gives no top, sources or SRAMs"
  exit 2
fi

# libraries
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# The checker takes pad cells from their Liberty as boxes, which would stop the
# held inputs (scan_en, test_mode) at the pads. These models pass them through.
{
  echo "module sg13g2_IOPadIn (output p2c, input pad);"
  echo "  assign p2c = pad;"
  echo "endmodule"
  for drive in 16mA 30mA; do
    echo "module sg13g2_IOPadOut$drive (output pad, input c2p);"
    echo "  assign pad = c2p;"
    echo "endmodule"
  done
  for supply in Vdd Vss IOVdd IOVss; do
    echo "module sg13g2_IOPad$supply ();"
    echo "endmodule"
  done
} > "$out/lib/pads.v"

# reference from the RTL
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
define_flags=()
for define in "${defines[@]}"; do
  if [[ -n "$define" ]]; then
    define_flags+=(-D "$define")
  fi
done
gatesyn ref --top "$top" "${define_flags[@]}" "${lib_flags[@]}" --lib "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" -o "$out/ref/ref.v" --findings "$out/ref/findings.txt" "${files[@]/#/$root/}" \
  > "$out/ref.log" 2>&1

# netlist of the database; bond pads, pad corners and pad fillers have no function
cat > "$out/write_netlist.tcl" <<TCL
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  set master [[\$inst getMaster] getName]
  if {[string match bondpad* \$master] || [string match sg13g2_Corner \$master] || [string match sg13g2_Filler* \$master]} {
    odb::dbInst_destroy \$inst
  }
}
write_verilog $out/net/netlist.v
TCL
laypnr -exit -no_splash -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# a deliberate fault, when asked for, to show that the check fails
if [[ -n "${EQUIVALENCE_FAULT:-}" ]]; then
  perl -0pi -e 's/(gen_scan_out\[0\]\.u_mux\.u_cell\s*\(\.A0)/$1_swapped/; s/(gen_scan_out\[0\]\.u_mux\.u_cell[^;]*?\.)A1\(/$1A0(/; s/A0_swapped\(/A1(/' "$out/net/netlist.v"
fi

# job: functional mode, every clock listed, glitches not checked with several clocks
{
  echo "input_paths:"
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes', 'lib/pads.v']"
  echo "  - ['net/netlist.v', 'ref/ref.v.boxes', 'lib/pads.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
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
