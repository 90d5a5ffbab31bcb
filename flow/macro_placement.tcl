# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# Macros are found by instance name, so that a build with other SRAM sizes places
# them by the same rules.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Macro placement: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Corners land on the site grid across and the row grid upwards, rounded towards the
# core's lower left; the north row is flush with the core's top edge instead.
proc on_grid {x y} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set site [[lindex [$block getRows] 0] getSite]
  set x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
  set y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
  set width [expr {[$site getWidth] / $dbu}]
  set height [expr {[$site getHeight] / $dbu}]
  return [list [expr {$x0 + floor(($x - $x0) / $width + 1e-6) * $width}] \
    [expr {$y0 + floor(($y - $y0) / $height + 1e-6) * $height}]]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# south row from the west corner, pins facing north
set x $core_x0
foreach pattern $::env(MACRO_SOUTH_ROW) {
  set sram [find_macro $pattern]
  place_macro -macro_name [$sram getName] -location [on_grid $x $core_y0] -orientation MX -exact
  set x [expr {$x + [macro_width $sram] + $channel}]
}

# north row from the west corner, pins facing south; the northeast corner stays free for the clock entry
set x $core_x0
foreach pattern $::env(MACRO_NORTH_ROW) {
  set sram [find_macro $pattern]
  place_macro -macro_name [$sram getName] \
    -location [list [lindex [on_grid $x $core_y1] 0] [expr {$core_y1 - [macro_height $sram]}]] \
    -orientation R0 -exact
  set x [expr {$x + [macro_width $sram] + $channel}]
}

# east edge, pins facing north towards the framer and the link pads
set buffer [find_macro $::env(MACRO_EAST_EDGE)]
place_macro -macro_name [$buffer getName] \
  -location [on_grid [expr {$core_x1 - [macro_width $buffer]}] [expr {($core_y0 + $core_y1 - [macro_height $buffer]) / 2}]] \
  -orientation MX -exact

# Every macro must lie inside the core, on the manufacturing grid, in R0 or MX, and
# apart from the others; the flow stops here otherwise.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Macro placement: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "Macro placement: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "Macro placement: $name is in [$inst getOrient], not R0 or MX"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macro placement: $name overlaps [$other getName]"
    }
  }
}
puts "Macro placement: [llength $macros] macros placed and checked"
