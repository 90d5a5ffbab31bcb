# Clock arrival at every register and SRAM clock pin, one corner and mode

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
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# parasitics
source $::env(SET_RC)
switch $::env(PARASITICS) {
  spef {
    read_spef $::env(SPEF_FILE)
  }
  extract {
    # Timed straight from the extraction, this timer read about a third of the
    # capacitance on the clock trunk and clocks 0.9 ns early at the slow corner;
    # written out and read back, the same extraction times as the flow's SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(EXT_RULES)
    write_spef $::env(OUT_FILE).spef
    read_spef $::env(OUT_FILE).spef
  }
  estimate {
    estimate_parasitics -placement
  }
  default {
    error "Clock sinks: unknown parasitics source $::env(PARASITICS)"
  }
}

# The clock's edge times in ns, for the pins that it clocks on its falling edge
proc edges_of {clock} {
  if {$clock in {none several}} {
    return {0.0 0.0}
  }
  set object [get_clocks $clock]
  return [list [sta::time_sta_ui [$object time rise]] [sta::time_sta_ui [$object time fall]]]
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

proc write_pin {out pin kind} {
  set clock [clock_of $pin]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend values [get_property $pin $property]
  }
  set edges [edges_of $clock]
  puts $out "$clock\t[get_full_name $pin]\t$kind\t[join $values \t]\t[join $edges \t]\t[get_property $pin slew_max_rise]"
}

# The table is renamed into place at the end, so a session that stops early leaves none
set part $::env(OUT_FILE).part
set out [open $part w]
puts $out "clock\tpin\tkind\tlate_rise\tlate_fall\tearly_rise\tearly_fall\trise_edge\tfall_edge\tslew"

# SRAM clock pins, both of each macro, then flip-flops
# The SRAMs' A_CLK and A_BIST_CLK are also register clock pins in their Liberty,
# so they are left out of the flip-flops to count them once.
set sram_pins {}
foreach pin [concat [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */A_BIST_CLK]] {
  write_pin $out $pin sram
  dict set sram_pins [get_full_name $pin] 1
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $sram_pins [get_full_name $pin]]} {
    write_pin $out $pin flop
  }
}
close $out
file rename -force $part $::env(OUT_FILE)
puts "Clock sinks: written to $::env(OUT_FILE)"
