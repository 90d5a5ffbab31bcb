# Power of a routed layout at the typical corner, from the activity of a gate-level run

set out $::env(POWER_DIR)
set limit [expr {[info exists ::env(POWER_LIMIT)] ? $::env(POWER_LIMIT) : 0.001}]
file mkdir $out

foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF_FILE) $::env(SPEF_FILE) \
                $::env(SDC_FILE) $::env(ACTIVITY_FILE)] {
  if {![file readable $path]} {
    error "Power: cannot read $path"
  }
}

# Layout and typical views
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# Parasitics
# Port nets run from the bond pad into the pad cell by abutment, and spare
# cells have open outputs, so neither has wire in the SPEF. Any other driver
# without parasitics counts against the limit.
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
set file [open $out/parasitics.rpt]
set no_wire 0
set no_parasitics {}
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[get_ports -quiet $name] ne "" || ($pin ne "" && [$pin net] eq "NULL")} {
    incr no_wire
    continue
  }
  if {$pin ne ""} {
    set net [get_nets -of_objects $pin]
    if {[get_ports -quiet -of_objects $net] ne "" || [llength [get_pins -of_objects $net]] < 2} {
      incr no_wire
      continue
    }
  }
  lappend no_parasitics $name
}
close $file
set file [open $out/no_parasitics.txt w]
puts $file [join $no_parasitics \n]
close $file
set nets [llength [get_nets *]]
puts "Power: [llength $no_parasitics] drivers without parasitics, $no_wire ports, port nets and open outputs with no wire"
if {[llength $no_parasitics] > $limit * $nets} {
  error "Power: [llength $no_parasitics] drivers of $nets nets without parasitics, such as [lrange $no_parasitics 0 4]"
}

# Port loads and drivers
# Only these lines of the constraints are taken. A clock defined here would
# give its whole network the clock's own rate, including the branches behind
# the clock gates, where the run has its own figures.
set_cmd_units -time ns -capacitance pF
set file [open $::env(SDC_FILE)]
set port_lines 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(set_load|set_driving_cell)\s} $line]} {
    eval $line
    incr port_lines
  }
}
close $file
if {$port_lines == 0} {
  error "Power: no set_load or set_driving_cell in $::env(SDC_FILE)"
}

# Activity
# The file gives transitions per second. The command takes them per ns, the
# time unit set above.
set file [open $::env(ACTIVITY_FILE)]
set header [gets $file]
if {![regexp {^# window_ns ([0-9.]+) ([0-9.]+)$} $header -> window_start window_end]} {
  error "Power: $::env(ACTIVITY_FILE) does not start with its window"
}
gets $file
array set activity {}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    error "Power: unread line in $::env(ACTIVITY_FILE): $line"
  }
  set activity([lindex $fields 0]) [lrange $fields 1 2]
}
close $file
set entries [array size activity]

# Output ports take their activity from the pad that drives them.
set used 0
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    if {[get_property $port direction] eq "input"} {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
    unset activity($name)
    incr used
  }
}

set pins 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    unset activity($name)
    incr used
  }
}
set file [open $out/unused_activity.txt w]
puts $file [join [lsort [array names activity]] \n]
close $file

# Every connected pin of a cell with a timing view must carry the run's figure.
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
set file [open $out/unannotated.txt w]
puts $file [join $unannotated \n]
close $file
puts "Power: activity on [expr {$pins - [llength $unannotated]}] of $pins pins, $used of $entries entries used,\
  window $window_start to $window_end ns"
if {$pins == 0 || [llength $unannotated] > $limit * $pins} {
  error "Power: [llength $unannotated] of $pins pins without activity (list in $out/unannotated.txt)"
}
if {$entries - $used > $limit * $entries} {
  error "Power: [expr {$entries - $used}] of $entries activity entries match no pin or port of this layout\
    (list in $out/unused_activity.txt)"
}

# Per-instance power
set scene [sta::cmd_scene]
set file [open $out/instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
  set figures [sta::instance_power $inst $scene]
  puts $file [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
}
close $file

# The report's clock group stays empty, as no clock is defined here. The
# breakdown traces the clock network from the netlist instead.
report_power -digits 6 > $out/report.txt

lassign $totals internal switching leakage total
set line [format "total %.4f mW, internal %.4f, switching %.4f, leakage %.4f" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
set file [open $out/total.txt w]
puts $file $line
close $file
puts "Power: $line"
