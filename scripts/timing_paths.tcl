# Setup paths of one mode at one corner: every endpoint below a slack bound, and the worst paths in full

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# Before the tree is built the clocks stay ideal
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics
switch $::env(PARASITICS) {
  spef {
    read_spef $::env(SPEF_FILE)
  }
  estimate {
    source $::env(SET_RC)
    estimate_parasitics -placement
  }
  default {
    error "Timing paths: unknown parasitics source $::env(PARASITICS)"
  }
}

# Forwarded clock ports
# A generated clock's own arrival at its output port is timed as data here,
# which sign-off does not do, so that check is cut.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      set_false_path -from $clock -to $port
    }
  }
}

# Endpoints, worst path each
# find_timing_paths crashed on a placed layout with ideal clocks, so the
# endpoints come from the summary report.
# The bound is taken above the worst slack, so that a layout with a wide
# margin (the 120 MHz grades) still lists its worst endpoints.
set summary $::env(OUT_FILE).summary
set slack_bound [expr {[sta::worst_slack -max] + $::env(SLACK_BOUND)}]
puts "endpoints up to $slack_bound ns"
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_bound \
  -format summary -digits 4 > $summary
set stream [open $summary]
set rows {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
    lappend rows [list $slack $start $end]
  }
}
close $stream
set rows [lsort -real -index 0 $rows]

set part $::env(OUT_FILE).part
set out [open $part w]
puts $out "slack\tstartpoint\tendpoint"
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out

# The worst paths in full, with their clock paths, one for each register or port
set full [open $::env(FULL_FILE) w]
close $full
set reported {}
foreach row $rows {
  if {[llength $reported] >= $::env(FULL_PATHS)} {
    break
  }
  set endpoint [lindex $row 2]
  regsub {(\[[0-9]+\])?(\$.*)?(/[A-Z_]+)?$} $endpoint {} register
  if {$register in $reported} {
    continue
  }
  lappend reported $register
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  report_checks -path_delay max -to $pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 >> $::env(FULL_FILE)
}
file rename -force $part $::env(OUT_FILE)
