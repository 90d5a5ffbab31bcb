# Clock trunk from the clock pad towards the sinks, ahead of the tree builder

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trunk_cell sg13g2_buf_16
set trunk_step 250.0

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getType] eq "BLOCK" || [$master isSequential] && ![string match *lgcp* [$master getName]]}]
}

# Every net of the clock network behind the given one: through gates, muxes and inverters
proc clock_nets_behind {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_sink $iterm] || [[$iterm getMTerm] getName] eq "SCE"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_nets_behind [$output getNet]]
      }
    }
  }
  return $nets
}

# Inverters of falling-edge clocks are copied to their registers here rather than
# after this script, so that the nets listed for the tree builder stay.
repair_clock_inverters

# The tree builder keeps its buffers out of the placement fences, so registers inside
# them hung on long leaf nets from the fence edges. The cells are placed by now, so the
# groups and regions are dissolved; the ring's density blockage stays.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock gates and the ADC clock mux go to the middle of the registers that they drive,
# so that the tree below each one starts next to its sinks rather than at the end of a
# long net. The SPI clock mux stays where placement put it, because moved it spread the
# SPI registers' arrivals further (0.64 ns against 0.58 at the slow corner).
set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]] && [$inst getName] ne "u_core.u_adc_clock_mux.u_cell"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [iterm_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count > 0} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2)}] \
      [expr {round($sum_y / $count - [$master getHeight] / 2)}]
    incr moved
  }
}
detailed_placement
puts "Clock trunk: $moved clock gates and muxes moved to the centroid of their sinks"

set pad_output [[$block findInst pad_clk.u_cell] findITerm p2c]
set clock_net [$pad_output getNet]

# SRAM clock pins, counted into the centroid
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::sram_clock_pins $iterm
  }
}

# centroid of the sinks of clk, gated ones included
set sum_x 0.0
set sum_y 0.0
set count 0
foreach net [clock_nets_behind $clock_net] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_sink $iterm] && [[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
      lassign [iterm_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
foreach iterm $::sram_clock_pins {
  lassign [iterm_center $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set target_x [expr {$sum_x / $count / $dbu}]
set target_y [expr {$sum_y / $count / $dbu}]

# trunk buffers in equal steps from the pad to the centroid
set pin_box [$pad_output getBBox]
set pad_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pad_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set distance [expr {abs($target_x - $pad_x) + abs($target_y - $pad_y)}]
set steps [expr {max(1, int(ceil($distance / $trunk_step)))}]
# Each new buffer goes in right after the driver, so the pad's net keeps the sinks
# and becomes the root of the tree, and the trunk is built from the pad outwards.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk {}
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$pad_x + ($target_x - $pad_x) * $step / $steps}]
  set y [expr {$pad_y + ($target_y - $pad_y) * $step / $steps}]
  set buffer [insert_buffer -net [$clock_net getName] -buffer_cell $trunk_cell -location [list $x $y] \
    -buffer_name clock_trunk_$step -net_name clock_trunk_$step]
  lappend trunk [$block findInst [get_full_name $buffer]]
}
foreach buffer $trunk {
  assign_ndr -ndr clock_trunk -net [[[$buffer findITerm A] getNet] getName]
}
set_dont_touch [get_cells clock_trunk_*]
set net $clock_net
puts [format "Clock trunk: %d x %s over %.0f um from the pad to the centroid of %d sinks at (%.0f, %.0f)" \
  $steps $trunk_cell $distance $count $target_x $target_y]

# The tree builder starts from the clock ports, keeps the trunk and builds below its
# end, and below each clock gate and mux, with the gated branches balanced against
# the rest. The inverters' nets each hold one register.
set ::clock_tree_root [$net getName]

# Buffers only, so that every path from the pad to a register passes the same kinds of cell.
# The tree takes the two smallest sizes that drive a cluster of eight: with buf_8 and
# buf_16 allowed it drew 0.9 mW more in the sustained workload, for 0.2 ns less latency.
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -no_inverters \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4}]
