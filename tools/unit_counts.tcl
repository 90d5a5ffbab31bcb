# Cells and area by unit of u_core, from the synthesized netlist
# SYNTH_TOP=TOP gatesyn tools/unit_counts.tcl NETLIST LIBERTY...

foreach lib [lrange $argv 1 end] {
  read_liberty $lib
}
read_rtl -top $env(SYNTH_TOP) [lindex $argv 0]
link_design -as_written

set units {}
set area {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $ref]} {
    set unit pads
  } elseif {[string match RM_IHPSG13_* $ref]} {
    set unit macros
  } elseif {[regexp {^u_core\.([^.]+)\.} $name -> top]} {
    set unit $top
  } elseif {[string match u_core.* $name]} {
    set unit u_core
  } else {
    set unit top
  }
  if {![dict exists $units $unit]} {
    dict set units $unit 0
    dict set area $unit 0.0
  }
  dict incr units $unit
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}

puts [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  puts [format "%-24s %8d %12.0f" $unit [dict get $units $unit] [dict get $area $unit]]
  if {$unit ni {pads macros}} {
    incr total_cells [dict get $units $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
  }
}
puts [format "%-24s %8d %12.0f" "standard cells" $total_cells $total_area]

# Memory test: the sequencer and each SRAM wrapper's collar
set test_units {}
set test_area {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_core\.(u_memory_bist)\.} $name -> unit] || [regexp {^u_core\.(.+)\.u_collar\.} $name -> unit]} {
    if {![dict exists $test_units $unit]} {
      dict set test_units $unit 0
      dict set test_area $unit 0.0
    }
    dict incr test_units $unit
    dict set test_area $unit [expr {[dict get $test_area $unit] + [get_property $cell area]}]
  }
}
puts ""
puts [format "%-36s %8s %12s" "memory test unit" cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $test_units]] {
  puts [format "%-36s %8d %12.0f" $unit [dict get $test_units $unit] [dict get $test_area $unit]]
  incr total_cells [dict get $test_units $unit]
  set total_area [expr {$total_area + [dict get $test_area $unit]}]
}
puts [format "%-36s %8d %12.0f" "memory test" $total_cells $total_area]
