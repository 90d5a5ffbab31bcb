# Delays of the final layout at one corner, as SDF for a timed gate-level simulation

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# Clock network as built, so that the clock arrivals are the tree's own
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
report_parasitic_annotation -report_unannotated > $::env(SDF_FILE).annotation.rpt
write_sdf -divider . -digits 4 $::env(SDF_FILE)
puts "SDF written: $::env(SDF_FILE)"
