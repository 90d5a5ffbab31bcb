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
    if {![$iterm isOutputSignal] && [is_sink $iterm] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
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

# The tree starts at the trunk's end. Listed alone, it would leave the nets behind
# clock gates and muxes without trees, so they are listed too. The inverters' nets
# each hold one register, and the flow copies the inverters once more before the tree.
set ::clock_tree_root [$net getName]
set tree_nets {}
foreach tree_net [clock_nets_behind $net] {
  if {![string match sg13g2_inv_* [[[[$tree_net getFirstOutput] getInst] getMaster] getName]]} {
    lappend tree_nets [$tree_net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)]
