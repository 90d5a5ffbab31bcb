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
