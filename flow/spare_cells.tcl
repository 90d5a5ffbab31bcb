# Spare cells for metal-only changes, spread over every unit of the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_share 0.01
set max_fanout 8

# One group: two each of NAND, NOR and inverter, a mux, a scan flop, a clock buffer
# and the tie cells that hold their inputs low.
set group_cells {
  nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 nor2 sg13g2_nor2_2
  inv sg13g2_inv_2 inv sg13g2_inv_2 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbpq_1 clock_buffer sg13g2_buf_8
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set group_area [expr {3 * [master_area sg13g2_tielo]}]
foreach {kind name} $group_cells {
  set group_area [expr {$group_area + [master_area $name]}]
}

# Cells of each unit, the second level of the hierarchy in their names
set cell_area 0.0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set parts [split [$inst getName] .]
  if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
    continue
  }
  set box [$inst getBBox]
  dict lappend units [regsub {^u_} [lindex $parts 1] ""] [list [$box xMin] [$box yMin]]
}
# Units of under 100 cells (synchronizers, clock muxes) get no groups of their
# own, since each sits beside a larger unit.
set min_unit_cells 100
set groups [expr {round($spare_share * $cell_area / $group_area)}]
set unit_cells 0
set small_units {}
dict for {unit points} $units {
  if {[llength $points] < $min_unit_cells} {
    dict set small_units $unit $points
    set units [dict remove $units $unit]
  } else {
    incr unit_cells [llength $points]
  }
}

# Halve a unit's cells across their longer side until there is a part for each
# of its groups; a group goes to the middle of each part.
proc split_points {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set left_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $left_parts / $parts}]
  return [concat [split_points [lrange $sorted 0 $cut-1] $left_parts] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $left_parts}]]]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Spare flops hang on the core clock as every other register does, so that they
# need no new clock wiring later. Their other inputs are tied like the gates'.
set core_clock [[[$block findInst pad_clk.u_cell] findITerm p2c] getNet]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set placed 0
set spare_area 0.0
set group_places {}
dict for {unit points} $units {
  set unit_groups [expr {max(1, round(double($groups) * [llength $points] / $unit_cells))}]
  set index 0
  foreach part [split_points $points $unit_groups] {
    lassign [centroid $part] x y
    lappend group_places [list $x $y]
    set prefix spare_${unit}_$index
    set count 0
    set ties 0
    set tie_loads $max_fanout
    foreach {kind name} $group_cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_${kind}_$count]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $core_clock
          continue
        }
        # a new tie cell for every 8 inputs, the fanout limit
        if {$tie_loads == $max_fanout} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
          set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
          [$tie findITerm L_LO] connect $tie_net
          $tie setLocation [expr {$x - ($ties + 1) * 3 * $dbu}] $y
          $tie setPlacementStatus PLACED
          set tie_loads 0
          incr ties
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      $inst setLocation [expr {$x + ($count % 3) * 6 * $dbu}] [expr {$y + ($count / 3) * 4 * $dbu}]
      $inst setPlacementStatus PLACED
      incr count
    }
    incr index
    incr placed
  }
  set spare_area [expr {$spare_area + $index * $group_area}]
}
global_connect

# The gates keep their size and place through repair; the flops are left free,
# because the tree builder stops on a register that it may not touch.
set_dont_touch [get_cells -quiet spare_*_tie_*]
foreach {kind name} $group_cells {
  if {$kind ne "flop"} {
    set_dont_touch [get_cells -quiet spare_*_${kind}_*]
  }
}

# reach: the nearest group to the middle of each small unit
foreach {unit points} $small_units {
  lassign [centroid $points] x y
  set nearest {}
  foreach place $group_places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  puts [format "Spare cells: %s, %d cells, nearest group %.0f um away" $unit [llength $points] [expr {$nearest / $dbu}]]
}
puts [format "Spare cells: %d groups in %d units, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $placed [dict size $units] [expr {$spare_area / ($dbu * $dbu)}] \
  [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / ($dbu * $dbu)}]]
