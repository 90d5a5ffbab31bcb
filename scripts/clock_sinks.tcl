# Clock arrival at every register and SRAM clock pin, one corner

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# The constraints propagate clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
source $::env(SET_RC)
switch $::env(PARASITICS) {
  spef {
    read_spef $::env(SPEF_FILE)
  }
  extract {
    extract_parasitics -ext_model_file $::env(EXT_RULES)
  }
  estimate {
    estimate_parasitics -placement
  }
  default {
    error "Clock sinks: unknown parasitics source $::env(PARASITICS)"
  }
}

set out [open $::env(OUT_FILE) w]
puts $out "clock\tpin\tkind\tlate_rise\tlate_fall\tearly_rise\tearly_fall\thalf_period\tslew"
proc write_pin {out clock pin kind} {
  set half [expr {$clock in {none several} ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend values [get_property $pin $property]
  }
  puts $out "$clock\t[get_full_name $pin]\t$kind\t[join $values \t]\t$half\t[get_property $pin slew_max_rise]"
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return none
  } elseif {[llength $clocks] > 1} {
    return several
  }
  return [get_name [lindex $clocks 0]]
}

# flip-flops, then SRAM clock pins, each with the clock that reaches it
foreach pin [all_registers -edge_triggered -clock_pins] {
  write_pin $out [clock_of $pin] $pin flop
}
foreach pin [get_pins -hierarchical */A_CLK] {
  write_pin $out [clock_of $pin] $pin sram
}
close $out
puts "Clock sinks: written to $::env(OUT_FILE)"
