# Constraints against the synthesized netlist, under `laypnr --no-guess`, which
# stops at a constraint that matches nothing

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(SYNTH_TOP)
read_sdc $env(SDC_FILE)
check_run -note {sdc pass {every constraint matches an object}}
