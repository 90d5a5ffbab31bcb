# Final timing of one mode at one corner, on the routed layout (run by make final-timing)

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_DIR)
file mkdir $out

# Layout and the corner's views
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# Constraints after the tree, every clock propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF_FILE)
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# Forwarded clocks
# This timer also times a generated clock's own arrival at its output port as
# data, against an output delay on that port. Sign-off's timer has no such
# endpoint, so the path is reported here and then cut from the slacks below.
set forwarded $out/forwarded_clocks.rpt
close [open $forwarded w]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq "" || [get_property $port direction] ne "output"} {
      continue
    }
    report_checks -path_delay min_max -from $clock -to $port -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $forwarded
    set_false_path -from $clock -to $port
  }
}

# Slack, worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/hold.rpt

# Paths through the nets of a metal-only change, where make names them
if {[info exists ::env(TIMING_NETS)] && $::env(TIMING_NETS) ne ""} {
  set change_nets [get_nets $::env(TIMING_NETS)]
  if {[llength $change_nets] == 0} {
    error "Final timing: no net matches $::env(TIMING_NETS)"
  }
  foreach side {max min} {
    report_checks -path_delay $side -through $change_nets -group_path_count 40 -endpoint_path_count 1 \
      -format end -digits 4 > $out/change_$side.rpt
    report_checks -path_delay $side -through $change_nets -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $out/change_$side.rpt
  }
}

set slacks {}
set ends {}
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "Final timing: no $side path in $mode at $corner"
  }
  lappend slacks [format %.4f [sta::worst_slack -$side]] [format %.4f [sta::total_negative_slack -$side]]
  lappend ends [get_full_name [get_property $path endpoint]]
}
set line [join [concat $mode $corner $slacks $ends]]
set file [open $out/summary.txt w]
puts $file $line
close $file
puts "Final timing: $line"
