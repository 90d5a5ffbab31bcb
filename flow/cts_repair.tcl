# After the tree: SRAM clocks onto register leaves, then repair in both modes

set block [ord::get_db_block]

proc std_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  return $area
}

# leaf nets of the register tree: reached from the trunk through buffers, driving flip-flops
set leaves {}
set pending [list [$block findNet $::clock_tree_root]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves $net
  }
}

# an SRAM clock pin left free before the tree joins the nearest leaf with room under
# the fanout limit of 8
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  set pin_box [$clock_pin getBBox]
  set best {}
  set best_distance 0
  foreach net $leaves {
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock tree: no leaf with room for [$inst getName]"
  }
  $clock_pin connect $best
  puts [format "Clock tree: %s/A_CLK on %s, %.0f um from its buffer" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source flow/timing_modes.tcl
estimate_parasitics -placement
report_modes "after the tree"

# Leaf nets of the tree: buffers that drive register or SRAM clock pins
proc clock_leaf_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    # only nets whose every load is a register or an SRAM clock pin, not a gate or buffer
    set sinks {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] in {CLK A_CLK} && ([$master getType] eq "BLOCK" \
          || [$master isSequential] && ![string match *lgcp* [$master getName]])} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } else {
        set pure 0
      }
    }
    if {$pure && [llength $sinks] > 0} {
      dict set leaves [$net getName] $sinks
    }
  }
  return $leaves
}

# Leaf drivers one size up where the slew at the registers is high; the sign-off limit
# of 150 ps holds at the typical corner, about 0.19 ns at the slow one here.
set leaf_slew 0.19
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  dict for {net sinks} [clock_leaf_nets] {
    set slew 0.0
    foreach pin $sinks {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set driver [[$block findNet $net] getFirstOutput]
    set index [lsearch $sizes [[[$driver getInst] getMaster] getName]]
    if {$slew > $leaf_slew && $index >= 0 && $index < [llength $sizes] - 1} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]]
      incr resized
    }
  }
  puts "Clock tree: round $round, $resized leaf drivers sized up"
  if {$resized == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
report_modes "after sizing the leaves"

# setup first, then hold, so that the hold cells can be counted
set area_before [std_cell_area]
repair_timing_helper -setup
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing_helper -hold
set hold_area 0.0
set hold_cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr hold_cells
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_modes "after repair"
set area [std_cell_area]
puts [format "Hold cells: %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" $hold_cells $hold_area \
  [expr {100 * $hold_area / $area}] $area]

# insertion delay and skew without derates, at each corner
unset_timing_derate
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -clock clk
}
read_sdc $::env(FUNC_SDC)
