# Core and die from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and macros, pads left out
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The floorplan adds area that the netlist does not yet show: every flop becomes its
# scan twin, and each load of a tie cell gets a tie cell of its own.
set db [ord::get_db]
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {double([$scan_flop getWidth]) * [$scan_flop getHeight] / ($dbu * $dbu)}]
set swapped 0
set tie_loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match sg13g2_dfrbpq_* $name]} {
    set area [expr {$area + $scan_area - $cell_area}]
    incr swapped
  }
  if {[string match sg13g2_tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set area [expr {$area + ($loads - 1) * $cell_area}]
        incr tie_loads $loads
      }
    }
  }
}
puts [format "Core sizing: %d flops to scan flops, %d tie loads" $swapped $tie_loads]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The south SRAM row sets a least width, which lowers the utilization if the logic is small.
set side [expr {max(sqrt($area / ($::env(CORE_UTILIZATION_START) / 100.0)), $::env(CORE_MIN_WIDTH))}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# A released core outline stays while the start utilization is within a point
# of the target, so that the die and the pad ring stay as released too.
if {[info exists ::env(CORE_KEPT)]} {
  lassign $::env(CORE_KEPT) kept_width kept_height
  set kept_utilization [expr {100 * $area / ($kept_width * $kept_height)}]
  if {abs($kept_utilization - $::env(CORE_UTILIZATION_START)) <= 1.0} {
    set core_width $kept_width
    set core_height $kept_height
  }
  puts [format "Core sizing: released core %.2f x %.2f um at %.1f%% %s" $kept_width $kept_height \
    $kept_utilization [expr {$core_width == $kept_width ? "kept" : "resized"}]]
}

# Each side holds 16 pads of 80 um between the corner cells, with at least 2 um
# between neighbours for fillers, so a small core still gets a full pad ring.
set pad_ring [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin [expr {$pad_ring + $::env(CORE_TO_PADS)}]
set die [expr {ceil(max($core_width, $core_height) + 2 * $margin)}]
set die [expr {max($die, 2 * $pad_ring + 16 * 80 + 17 * 2)}]
if {[info exists ::env(DIE_KEPT)]} {
  if {$die > $::env(DIE_KEPT)} {
    puts "Error: the core needs a die of $die um, over the released $::env(DIE_KEPT) um"
    exit 1
  }
  set die $::env(DIE_KEPT)
}
if {[info exists ::env(DIE_MAX_AREA)] && $die * $die > $::env(DIE_MAX_AREA)} {
  puts [format "Error: a die of %.0f um takes %.0f um2, over the %.0f um2 allowed" $die [expr {$die * $die}] $::env(DIE_MAX_AREA)]
  exit 1
}

set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "Core sizing: %.0f um2 of cells, scan flops, tie cells and macros, core %.2f x %.2f um (%.1f%%), die %.0f um" \
  $area $core_width $core_height [expr {100 * $area / ($core_width * $core_height)}] $die]
