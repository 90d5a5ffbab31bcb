# Pad ring: 16 slots a side, each side listed from its first slot
# (west and east from the south, south and north from the west)

set pad_west {
  adc_hg_0 adc_hg_1 adc_hg_2 adc_hg_3 vdd_w vss_w adc_hg_4 adc_hg_5
  adc_hg_6 adc_hg_7 iovdd_w iovss_w adc_hg_8 adc_hg_9 adc_hg_10 adc_hg_11
}
set pad_south {
  adc_lg_0 adc_lg_1 adc_lg_2 adc_lg_3 adc_lg_4 adc_lg_5 adc_clk adc_lg_6
  adc_lg_7 adc_lg_8 adc_lg_9 adc_lg_10 adc_lg_11 vdd_s vss_s iovdd_s
}
set pad_east {
  ts_sync rst_n vdd_e vss_e spi_miso spi_mosi spi_cs_n spi_sclk
  link_ready iovdd_e link_data_0 link_data_1 link_clk link_data_2 link_data_3 iovss_e
}
set pad_north {
  veto vdd_n0 vss_n0 iovdd_n iovss_n0 test_mode scan_en scan_in_0
  scan_in_1 scan_in_2 scan_in_3 iovss_n1 vdd_n1 vss_n1 busy clk
}

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
set bond_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $bond_offset

# Slots are spread evenly between the corner cells, on whole microns, so that the
# kit's fillers close every gap and no two pads abut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [expr {[[$block getDieArea] xMax] / $dbu}]
set row_start [expr {$bond_offset + $::env(IO_LENGTH)}]
set pitch [expr {int(($die - 2 * $row_start) / 16)}]
set first [expr {$row_start + int(($die - 2 * $row_start - 16 * $pitch + $pitch - 80) / 2)}]

foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} pads [list $pad_west $pad_south $pad_east $pad_north] {
  set slot 0
  foreach pad $pads {
    place_pad -row $row -location [expr {$first + $slot * $pitch}] pad_$pad.u_cell
    incr slot
  }
}

place_corners sg13g2_Corner

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# bond pads
set io_cells {}
foreach pad [concat $pad_west $pad_south $pad_east $pad_north] {
  lappend io_cells pad_$pad.u_cell
}
place_bondpad -bond bondpad_70x70 $io_cells -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

# Signal ports on TopMetal1
# place_bondpad draws each port on the bond pad's highest pin layer, TopMetal2. Signal
# ports move to the bond pad's TopMetal1 in the same place and size, and supply ports stay.
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set boxes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer == $top_metal2} {
        set layer $top_metal1
        incr moved
      }
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
puts "Pad ring: $moved signal port shapes moved from TopMetal2 to TopMetal1"

remove_io_rows
