# SRAM read registers beside their data pins, and the memory test's registers beside
# their BIST pins
# An SRAM's clock to A_DOUT takes 5.4 ns of the 6.25 ns period at the slow corner,
# so its read data has the least room in the core. Placed by wire length, a read
# register sits towards the logic it feeds, up to 260 um along the macro's edge from
# its pin, and repair then buffers the read data. Each register that an A_DOUT pin
# drives goes to the row beside that pin, outside the halo; the long wire is then on
# the register's output, whose paths have over 1.5 ns of slack. A register whose
# placement region does not reach the pin leaves the region's group, since detailed
# placement would put it back at the region's edge. Detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set moved 0
set ungrouped 0
set bypassed 0
set total_distance 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set below [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]
    # buffers and inverter pairs that timing-driven placement put on the read data go,
    # since the register is moved to the pin (before scan stitching, a register's scan
    # input is tied to its data input)
    set net [$pin getNet]
    foreach load [$net getITerms] {
      set chain {}
      set inverted 0
      set cell [$load getInst]
      set register_pins {}
      while {![$load isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName] -> kind]} {
        set output_net [[$cell findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$output_net eq "NULL"} {
          break
        }
        lappend chain $cell
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        set cells [lsort -unique [lmap iterm $loads {$iterm getInst}]]
        if {[llength $cells] != 1} {
          break
        }
        set cell [lindex $cells 0]
        set load [lindex $loads 0]
        set register_pins $loads
      }
      if {[llength $chain] == 0 || $inverted || ![[$cell getMaster] isSequential] \
          || "D" ni [lmap iterm $register_pins {[$iterm getMTerm] getName}]} {
        continue
      }
      foreach iterm $register_pins {
        $iterm disconnect
      }
      foreach buffer $chain {
        set output [$buffer findITerm [expr {[string match *inv* [[$buffer getMaster] getName]] ? "Y" : "X"}]]
        set output_net [$output getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
      }
      foreach iterm $register_pins {
        $iterm connect $net
      }
      incr bypassed [llength $chain]
    }
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      set master [$register getMaster]
      if {[$load isOutputSignal] || ![$master isSequential] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set x [expr {$pin_x - [$master getWidth] / 2}]
      if {$below} {
        set y [expr {[$macro_box yMin] - $halo - [$master getHeight]}]
      } else {
        set y [expr {[$macro_box yMax] + $halo}]
      }
      set box [$register getBBox]
      set total_distance [expr {$total_distance + (abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
      $register setLocation $x $y
      set group [$register getGroup]
      if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set inside 0
        foreach region_box [[$group getRegion] getBoundaries] {
          if {$x >= [$region_box xMin] && $x + [$master getWidth] <= [$region_box xMax] \
              && $y >= [$region_box yMin] && $y + [$master getHeight] <= [$region_box yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          $group removeInst $register
          incr ungrouped
        }
      }
      incr moved
    }
  }
}
if {$moved == 0} {
  error "Read registers: no register is driven by an SRAM's A_DOUT pin"
}

# Memory test registers beside their BIST pins
# Each collar register that drives BIST pins of a macro goes to the row beside the
# middle of those pins, as the read registers do, so that the test's long wires
# are the sequencer's commands into the collars, which have a whole cycle.
set bist_moved 0
set bist_buffers 0
set bist_distance 0.0
foreach macro $macros {
  set macro_box [$macro getBBox]
  set pins_of {}
  foreach pin [$macro getITerms] {
    set name [[$pin getMTerm] getName]
    if {![string match A_BIST_* $name] || $name eq "A_BIST_CLK" || [$pin getNet] eq "NULL"} {
      continue
    }
    # the register, and any buffers and inverters that timing-driven placement put
    # between it and the pin, which go with it
    set pin_box [$pin getBBox]
    set centre [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set driver [[$pin getNet] getFirstOutput]
    set chain {}
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      lappend chain [[$driver getInst] getName]
      set input [[$driver getInst] findITerm A]
      set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    foreach name [concat [list [[$driver getInst] getName]] $chain] {
      dict lappend pins_of $name $centre
    }
  }
  dict for {name centres} $pins_of {
    set register [$block findInst $name]
    set master [$register getMaster]
    if {![$master isSequential]} {
      incr bist_buffers
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $centres {
      set sum_x [expr {$sum_x + [lindex $centre 0]}]
      set sum_y [expr {$sum_y + [lindex $centre 1]}]
    }
    set x [expr {round($sum_x / [llength $centres] - [$master getWidth] / 2)}]
    set mean_y [expr {$sum_y / [llength $centres]}]
    if {$mean_y - [$macro_box yMin] < [$macro_box yMax] - $mean_y} {
      set y [expr {[$macro_box yMin] - $halo - [$master getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $halo}]
    }
    set box [$register getBBox]
    set bist_distance [expr {$bist_distance + (abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    $register setLocation $x $y
    set group [$register getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set inside 0
      foreach region_box [[$group getRegion] getBoundaries] {
        if {$x >= [$region_box xMin] && $x + [$master getWidth] <= [$region_box xMax] \
            && $y >= [$region_box yMin] && $y + [$master getHeight] <= [$region_box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        $group removeInst $register
        incr ungrouped
      }
    }
    incr bist_moved
  }
}
if {$bist_moved == 0} {
  error "Read registers: no register drives an SRAM's BIST pins"
}
puts [format "Read registers: %d memory test registers and buffers (%d buffers) moved beside their BIST pins, %.0f um on average" \
  $bist_moved $bist_buffers [expr {$bist_distance / $bist_moved}]]
puts [format "Read registers: %d moved beside their SRAM data pins, %.0f um on average, %d out of their region, %d buffers and inverters taken off the read data" \
  $moved [expr {$total_distance / $moved}] $ungrouped $bypassed]
