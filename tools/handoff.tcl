# Hand-off views of one corner, in a session of its own so that no other corner's
# delays leak into its timing model: timing model, and at the slow corner also
# the netlist and the abstract.

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# the corner's own parasitics
read_spef $::env(HANDOFF_SPEF)

# timing model against the functional constraints, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

if {$corner eq "slow"} {
  write_verilog $out/$top.v
  write_abstract_lef $out/$top.lef
}
