# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set density $::env(PLACE_DENSITY)

proc unit_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "Regions: no cells match $patterns"
  }
  return $cells
}

proc cell_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc make_region {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells, %.0f um2, in %.0f x %.0f um at (%.0f, %.0f), density %.2f" \
    $name [llength $cells] [cell_area $cells] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
    [expr {[cell_area $cells] / (($x1 - $x0) * ($y1 - $y0))}]]
}

# band between the SRAM rows, and the output buffer on the east edge
set south_top $core_y0
set south_x1 $core_x0
set north_bottom $core_y1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    set south_x1 [expr {max($south_x1, [$box xMax] / double($dbu))}]
  } elseif {[$box yMax] == [$core yMax]} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  } elseif {[string match $::env(MACRO_EAST_EDGE) [$inst getName]]} {
    set buffer_x0 [expr {[$box xMin] / double($dbu) - $halo}]
  }
}
# Each SRAM's pin registers in a strip along its pin edge, because DOUT leaves only
# about 1 ns of the period and the inputs need hold margin. The strips are as deep as
# the deepest one needs at half density, and the band between the rows starts behind them.
set port_density 0.5
set strips {}
set strip_depth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [string match $::env(MACRO_EAST_EDGE) [$inst getName]]} {
    continue
  }
  set wrapper [string range [$inst getName] 0 end-[string length ".u_sram"]]
  set port [unit_cells [list "${wrapper}.u_port.*"]]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set strip_depth [expr {max($strip_depth, [cell_area $port] / $port_density / ($x1 - $x0))}]
  lappend strips [list [$inst getName] $port $x0 $x1 [expr {[$box yMin] == [$core yMin]}]]
}
set strip_depth [expr {ceil($strip_depth)}]
foreach strip $strips {
  lassign $strip name port x0 x1 south
  set name port_[string map {u_core. "" .u_sram "" . _} $name]
  if {$south} {
    make_region $name $port $x0 [expr {$south_top + $halo}] $x1 [expr {$south_top + $halo + $strip_depth}]
  } else {
    make_region $name $port $x0 [expr {$north_bottom - $halo - $strip_depth}] $x1 [expr {$north_bottom - $halo}]
  }
}

set band_y0 [expr {$south_top + $halo + $strip_depth}]
set band_y1 [expr {$north_bottom - $halo - $strip_depth}]

# ADC capture and front end, side by side above the west half of the south row, at the global density
set adc [unit_cells {u_core.u_adc_capture.*}]
set front_end [unit_cells {u_core.u_front_end.*}]
set strip_width [expr {($south_x1 - $core_x0) / 2}]
set strip_top [expr {$band_y0 + ([cell_area $adc] + [cell_area $front_end]) / $density / $strip_width}]
set adc_x1 [expr {$core_x0 + $strip_width * [cell_area $adc] / ([cell_area $adc] + [cell_area $front_end])}]
make_region adc_capture $adc $core_x0 $band_y0 $adc_x1 $strip_top
make_region front_end $front_end $adc_x1 $band_y0 [expr {$core_x0 + $strip_width}] $strip_top

# east edge
set east [unit_cells {u_core.u_hit_writer.* u_core.u_link_framer.* u_core.u_spi_slave.* u_core.u_register_file.* u_core.u_output_buffer.u_sram.u_port.*}]
set east_density [expr {[info exists ::env(EAST_EDGE_DENSITY)] ? $::env(EAST_EDGE_DENSITY) : $density}]
set east_x0 [expr {$core_x1 - [cell_area $east] / $east_density / ($band_y1 - $band_y0)}]
make_region east_edge $east $east_x0 $band_y0 $core_x1 $band_y1

# The residual ring and the lanes are the congestion point, so they get a lower
# density than the rest of the core: a square where it fits, centred in the band above
# the strip and west of the output buffer, and wider where the band is low. The solver's
# control and adder tree go in with them, since the control's state selects the ring's
# head and the adder tree sums the lanes' products across the whole region.
set ring [unit_cells {u_core.u_solver.u_ring.* u_core.u_solver.*u_lane* u_core.u_solver.u_control.*
  u_core.u_solver.u_adder_tree.* u_core.u_solver._*}]
set ring_density $::env(SOLVER_RING_DENSITY)
set ring_area [expr {[cell_area $ring] / $ring_density}]
set height [expr {min(sqrt($ring_area), $band_y1 - $strip_top)}]
set width [expr {$ring_area / $height}]
set centre_x [expr {($core_x0 + min($buffer_x0, $east_x0)) / 2}]
set centre_y [expr {($strip_top + $band_y1) / 2}]
set ring_box [list [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}] \
  [expr {$centre_x + $width / 2}] [expr {$centre_y + $height / 2}]]
if {[lindex $ring_box 0] < $core_x0 || [lindex $ring_box 2] > min($buffer_x0, $east_x0)} {
  error [format "Regions: the ring needs %.0f um at density %.2f but %.0f um are free" \
    $width $ring_density [expr {min($buffer_x0, $east_x0) - $core_x0}]]
}
make_region solver_ring $ring {*}$ring_box

# The blockage caps the density a little above what the region is sized for, so that
# the placer spreads the group over the whole region instead of packing it.
create_blockage -region $ring_box -max_density [expr {round(100 * $ring_density) + 5}]
