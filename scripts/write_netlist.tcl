# Verilog netlist of a layout DEF, for simulation

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
