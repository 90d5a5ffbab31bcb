#!/usr/bin/env bash
# Test-mode equivalence of a layout's netlist with the synthesized netlist, by eqcheck.
# usage: tools/test_mode_equivalence.sh NETLIST.v|DATABASE.odb SYNTH_NETLIST.v [OUT_DIR] [DESIGN_JSON]
set -euo pipefail

layout=$(realpath "$1")
synthesized=$(realpath "$2")
out=$(realpath -m "${3:-build/test_mode_equivalence}")
design=${4:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
verdict() {
  echo "test-mode equivalence: $1: $2"
}
for input in "$layout" "$synthesized" "$design"; do
  if [[ ! -f "$input" ]]; then
    verdict "cannot run, no $input" FAIL
    exit 1
  fi
done
rm -rf "$out/ref" "$out/net"
mkdir -p "$out/ref" "$out/net" "$out/lib"

# top and SRAMs of the build
field() {
  python3 - "$design" "$1" <<'PY'
import json, sys
value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []
print("\n".join([value] if isinstance(value, str) else value))
PY
}
top=$(field top)
mapfile -t macros < <(field macros)
if [[ -z "$top" || ${#macros[@]} -eq 0 ]]; then
  verdict "cannot run, $design gives no top or SRAMs" FAIL
  exit 1
fi

libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# Pad cells pass their signals through, so that the held inputs reach the core.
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

# In test mode link_data carries the chains in the layout and scan_in in the
# synthesized netlist, so both lose that port.
if ! gatesyn ref --top "$top" "${lib_flags[@]}" --lib "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" \
  --remove-port link_data -o "$out/ref/ref.v" --findings "$out/ref/findings.txt" "$synthesized" > "$out/ref.log" 2>&1; then
  verdict "cannot run, no reference written (see $out/ref.log)" FAIL
  exit 1
fi

# layout netlist; bond pads, pad corners and pad fillers have no function
case "$layout" in
  *.odb)
    cat > "$out/write_netlist.tcl" <<TCL
read_db $layout
foreach inst [[ord::get_db_block] getInsts] {
  set master [[\$inst getMaster] getName]
  if {[string match bondpad* \$master] || [string match sg13g2_Corner \$master] || [string match sg13g2_Filler* \$master]} {
    odb::dbInst_destroy \$inst
  }
}
write_verilog $out/net/layout.v
TCL
    if ! laypnr -exit -no_splash -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1; then
      verdict "cannot run, no netlist written from $layout (see $out/write_netlist.log)" FAIL
      exit 1
    fi
    layout_netlist=$out/net/layout.v
    ;;
  *)
    layout_netlist=$layout
    ;;
esac
if ! python3 - "$layout_netlist" "$out/net/netlist.v" "$top" link_data <<'PY'
import re, sys
source, target, top, port = sys.argv[1:]
text = open(source).read()
header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")] if header else []
if port not in ports:
    sys.exit(f"{source}: no port {port} in module {top}")
text = text[:header.start(1)] + ",\n    ".join(name for name in ports if name != port) + text[header.end(1):]
text = re.sub(r"^\s*(bondpad\w*|sg13g2_Corner|sg13g2_Filler\w*)\s+\S+\s*\(.*?\)\s*;[ \t]*\n", "", text, flags=re.M | re.S)
text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)
PY
then
  verdict "cannot run, link_data not taken off $layout_netlist" FAIL
  exit 1
fi
rm -f "$out/net/layout.v"

# job: test_mode high, scan_en low, every clock listed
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
  echo "constants: {scan_en: 0, test_mode: 1}"
  echo "budget_wall_s: 900"
  echo "threads: 4"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

cd "$out"
rm -f report.json
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep "Verdict" run.log || tail -5 run.log
points=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["designs"][0]["compare_points"]["common"])' report.json 2>/dev/null || echo none)
if [[ $status -eq 0 && "$points" =~ ^[1-9][0-9]*$ ]]; then
  verdict "$layout equal to $synthesized with test_mode 1 and scan_en 0, $points compare points, exit 0" pass
else
  verdict "$layout against $synthesized with test_mode 1 and scan_en 0, $points compare points, exit $status" FAIL
  exit $(( status == 0 ? 1 : status ))
fi
