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

# SRAM clock pins left free before the tree join the nearest leaf with room under the
# fanout limit of 8. A macro's A_CLK and A_BIST_CLK lie 1.5 um apart and share a leaf,
# so that the macro's internal clock multiplexer sees one edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set free_pins {}
  set partner_net {}
  foreach name {A_CLK A_BIST_CLK} {
    set clock_pin [$inst findITerm $name]
    if {$clock_pin eq "NULL"} {
      continue
    }
    if {[$clock_pin getNet] eq "NULL"} {
      lappend free_pins $clock_pin
    } else {
      set partner_net [$clock_pin getNet]
    }
  }
  if {[llength $free_pins] == 0} {
    continue
  }
  set pin_box [[lindex $free_pins 0] getBBox]
  set best {}
  set best_distance 0
  if {$partner_net ne "" && [lsearch $leaves $partner_net] >= 0 \
      && [llength [$partner_net getITerms]] + [llength $free_pins] <= 9} {
    set best $partner_net
  }
  foreach net [expr {$best eq "" ? $leaves : {}}] {
    if {[llength [$net getITerms]] + [llength $free_pins] > 9} {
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
  foreach clock_pin $free_pins {
    $clock_pin connect $best
    puts [format "Clock tree: %s/%s on %s, %.0f um from its buffer" [$inst getName] \
      [[$clock_pin getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# SRAM clocks one buffer earlier
# An SRAM's clock to A_DOUT leaves under a nanosecond of the 6.25 ns period for
# its read register, which the tree clocks through the read enable's gate, up to
# 0.3 ns earlier than the macro's own leaf. Where a leaf buffer drives nothing but
# a macro's two clock pins, it is taken out and the pins hang on its input net,
# which has room under the fanout limit of 8. The read paths gain the buffer's
# delay, and the write paths into the macro, which have about 5 ns to spare, lose it.
# SRAM_CLOCK_EARLY names the macros that take this.
set skipped 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getName] in $::env(SRAM_CLOCK_EARLY)} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set clock_net [[$inst findITerm A_CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[lsort -unique [lmap iterm $loads {$iterm getInst}]] ne [list $inst]} {
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getITerms]] + [llength $loads] - 1 > 9} {
    continue
  }
  set leaf_name [$leaf getName]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $clock_net
  foreach iterm $loads {
    $iterm connect $parent
  }
  incr skipped
  puts "Clock tree: [$inst getName] clock pins moved from $leaf_name to [$parent getName]"
}
puts "Clock tree: $skipped SRAMs one buffer earlier"

# Falling-edge registers
# An input pad passes a falling edge about 0.57 ns later than a rising one at the
# slow corner, which put the SPI shift-out registers 0.61 ns behind the rest of
# their domain. They leave their leaves for inverters fed straight from the root
# net of their domain (the clock mux's output), which skips the tree's buffers.
proc root_net {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set falling {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    set root [root_net [[[$driver getInst] findITerm A] getNet]]
    dict lappend falling [$root getName] $clock_pin
  }
}

set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set branch 0
dict for {root_name clock_pins} $falling {
  set root [$block findNet $root_name]
  set old_drivers {}
  foreach pin $clock_pins {
    lappend old_drivers [[[$pin getNet] getFirstOutput] getInst]
  }

  # up to 8 registers an inverter, in order along the row
  set clock_pins [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
  }}} $clock_pins]
  for {set first 0} {$first < [llength $clock_pins]} {incr first 8} {
    set group [lrange $clock_pins $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      set box [[$pin getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set inverter [odb::dbInst_create $block $inverter_master falling_edge_inverter_$branch]
    set net [odb::dbNet_create $block falling_edge_clock_$branch]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $inverter setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inverter setPlacementStatus PLACED
    incr branch
  }
  global_connect

  # the old inverters, and tree buffers left without loads
  set removed 0
  set pending [lsort -unique $old_drivers]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr removed
    if {$input_net ne "NULL" && $input_net ne $root && [llength [$input_net getITerms]] == 1} {
      lappend pending [[$input_net getFirstOutput] getInst]
    }
  }
  puts [format "Clock tree: %d falling-edge registers on %s through %d inverters, %d old cells removed" \
    [llength $clock_pins] $root_name [expr {([llength $clock_pins] + 7) / 8}] $removed]
}
detailed_placement

# Clock muxes
# In scan shift the clock muxes pass clk to the ADC and SPI registers, whose branch
# then hangs below the trunk with a mux and a tree of its own. Each mux's clk input
# takes the trunk net at which its registers' arrivals best overlap those of the
# main tree, judged by the timer on placement parasitics (the latest arrival of
# a muxed register is the shift mode's). The muxes get back the drive of their
# cell in the RTL, which repair had lowered.
source flow/timing_modes.tcl
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
      lappend found $inst
    } elseif {[$master getType] eq "CORE"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc arrival_range {registers} {
  set times {}
  foreach inst $registers {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set trunk_nets [list [[[$block findInst pad_clk.u_cell] findITerm p2c] getNet]]
set trunk_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    lappend trunk_buffers [$inst getName]
  }
}
foreach name [lsort -dictionary $trunk_buffers] {
  lappend trunk_nets [[[$block findInst $name] findITerm X] getNet]
}
set muxed {}
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *clock_mux.u_cell [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
    lappend muxes $inst
    lappend muxed {*}[registers_behind [[$inst findITerm X] getNet]]
  }
}
set main {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match *lgcp* [$master getName]] && [$inst findITerm CLK] ne "NULL" \
      && [[$inst findITerm CLK] getNet] ne "NULL" && $inst ni $muxed} {
    lappend main $inst
  }
}
estimate_parasitics -placement
lassign [arrival_range $main] main_first main_last
foreach mux $muxes {
  set test_clock [$mux findITerm A1]
  set registers [registers_behind [[$mux findITerm X] getNet]]
  set best {}
  foreach net [concat $trunk_nets [list [$test_clock getNet]]] {
    $test_clock disconnect
    $test_clock connect $net
    estimate_parasitics -placement
    lassign [arrival_range $registers] first last
    set spread [expr {max($last, $main_last) - min($first, $main_first)}]
    if {$best eq "" || $spread < [lindex $best 1]} {
      set best [list $net $spread $first $last]
    }
  }
  $test_clock disconnect
  $test_clock connect [lindex $best 0]
  set_dont_touch [get_cells [$mux getName]]
  puts [format "Clock tree: %s test clock from %s, registers %.3f to %.3f ns, main tree %.3f to %.3f ns" \
    [$mux getName] [[lindex $best 0] getName] [lindex $best 2] [lindex $best 3] $main_first $main_last]
}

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
      if {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK} && ([$master getType] eq "BLOCK" \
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
# Select synchronizer
# spi_cs_n feeds the SPI shift logic and the select synchronizer on clk. Hold
# cells for the shift logic in scan shift can land on the pad's shared wire
# and take the synchronizer's one-period bound in operation, so its first
# stage takes a buffer of its own on the pad's net.
proc driven_from_pad {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {sg13g2_[bd][ul][fy]*} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set flop [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] \
  {u_core.u_spi_slave.u_select_sync.stage1$*}] 0]
if {$flop eq ""} {
  error "Select synchronizer: not found"
}
set flop_inst [$block findInst $flop]
set data [$flop_inst findITerm D]
set pad [driven_from_pad [$data getNet]]
if {![string match pad_spi_cs_n* [[[$pad getFirstOutput] getInst] getName]]} {
  error "Select synchronizer: $flop is not fed from the spi_cs_n pad through buffers and delay cells"
}

# the old branch, as far as it serves the synchronizer alone
set old [$data getNet]
$data disconnect
while {$old ne $pad && [llength [$old getITerms]] == 1} {
  set driver [[$old getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old
  set old $input
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] select_sync_branch]
set branch [odb::dbNet_create $block select_sync_branch_net]
[$buffer findITerm A] connect $pad
[$buffer findITerm X] connect $branch
$data connect $branch
set box [$flop_inst getBBox]
$buffer setLocation [$box xMin] [$box yMin]
$buffer setPlacementStatus PLACED
puts "Select synchronizer: $flop on a buffer of its own from [$pad getName]"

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
