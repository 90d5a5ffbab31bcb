# Metal-only ECO of release 1.0: STATUS.link_paused on spare cells
#
# The change is wired by hand from the spare groups beside the link framer,
# the register file and the SPI slave. No cell is added, removed, resized or
# moved. A spare input that the change uses leaves its tie cell, the others
# stay tied, and only the nets whose pins change are routed again.
#
# Logic, with the base's nets that it reads (their function was taken from
# the base netlist and is proved by the equivalence check of the result):
#
#   link_started  <= link_started | link_clk              framer group, flop and mux
#   link_hold      = ~(link_clk | link_clk_next)          framer group, NOR2
#                  = ~link_clk & ~second_nibble & ~ready
#   link_pause_n   = ~(link_hold & link_started)          framer group, NAND2
#   clear_upper    = ~(_0026_ | _0002_)                   address[6:2] = 00011, register file group, NOR2
#   write_bit1     = ~(_0753_ | _1074_)                   reg_write & write_data[1], register file group, NOR2
#   clear_address  = clear_upper ? _0020_ : 0             address = 0x0C, register file group, mux (A0 stays tied)
#   clear_n        = ~(clear_address & write_bit1)        register file group, NAND2
#   kept_n         = ~(link_paused & clear_n)             register file group, NAND2
#   link_paused   <= ~(link_pause_n & kept_n)             SPI slave group NAND2, register file group flop
#   status_bit3    = _0050_ ? link_paused : _0162_        SPI slave group, mux, into the STATUS read
#
# _0050_ is address = 0x0D (STATUS). At that address the read multiplexer's
# bit 3 input (_0162_ into the o21ai's A2, _0152_ into its A1) is 0, so the
# mux adds link_paused there and leaves every other address as it was.

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the base"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the base"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected in the base"
  }
  return $net
}

# Pins whose net changes, and the nets that they leave or join
set ::touched_nets {}
set ::moves {}

# The spare gates are dont_touch, so that repair leaves them alone: the mark
# comes off for each rewiring and goes back on after it.
proc rewire {inst_name pin net} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::touched_nets $net
  lappend ::moves [format "%-32s %-8s %-36s -> %s" $inst_name $pin \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Spares used. The framer's group lies 230 um from the link_clk register and
# takes the pause and link_started; the register file's group lies 100 um from
# the address decode and takes the clearing write and the sticky bit. A group
# has two NANDs and one mux, so the third NAND and the STATUS mux come from
# the SPI slave's group, 60 um below the register file's. The pause crosses
# 440 um between the groups as one net. The stage prints each pin's distance.
set started_flop spare_link_framer_0_flop_7
set started_mux spare_link_framer_0_mux2_6
set hold_nor spare_link_framer_0_nor2_2
set pause_nand spare_link_framer_0_nand2_0
set paused_flop spare_register_file_0_flop_7
set upper_nor spare_register_file_0_nor2_2
set write_nor spare_register_file_0_nor2_3
set address_mux spare_register_file_0_mux2_6
set clear_nand spare_register_file_0_nand2_0
set kept_nand spare_register_file_0_nand2_1
set next_nand spare_spi_slave_0_nand2_0
set status_mux spare_spi_slave_0_mux2_6

# Nets of the base
set link_clk_flop {u_core.u_link_framer.link_clk$_DFFE_PN0P_}
set link_clk [pin_net $link_clk_flop Q]
set link_clk_next [pin_net $link_clk_flop D]

# Core reset for the two flops: the leaf of the reset tree nearest to each
# spare flop that has room under the fanout limit (4 and 6 loads in the base)
set framer_reset [find_net net8381]
set register_reset [find_net net8355]
set read_gate u_core.u_register_file._1182_
set status_select [find_net u_core.u_register_file._0050_]
set read_bit3 [find_net u_core.u_register_file._0162_]
if {[pin_net $read_gate A2] ne $read_bit3} {
  error "ECO: $read_gate/A2 is not on [$read_bit3 getName] in the base"
}

# New nets
set started [new_net eco_link_started]
set started_next [new_net eco_link_started_next]
set hold [new_net eco_link_hold]
set pause_n [new_net eco_link_pause_n]
set clear_upper [new_net eco_clear_upper]
set write_bit1 [new_net eco_write_bit1]
set clear_address [new_net eco_clear_address]
set clear_n [new_net eco_clear_n]
set kept_n [new_net eco_link_paused_kept_n]
set paused_next [new_net eco_link_paused_next]
set paused [new_net eco_link_paused]
set status_bit3 [new_net eco_status_bit3]

# Link started: set by the first high cycle of link_clk after reset
rewire $started_flop D $started_next
rewire $started_flop Q $started
rewire $started_flop RESET_B $framer_reset
rewire $started_mux S $started
rewire $started_mux A0 $link_clk
rewire $started_mux A1 $started
rewire $started_mux X $started_next

# Pause: link_clk low now and next cycle, qualified by link_started
rewire $hold_nor A $link_clk
rewire $hold_nor B $link_clk_next
rewire $hold_nor Y $hold
rewire $pause_nand A $hold
rewire $pause_nand B $started
rewire $pause_nand Y $pause_n

# Clearing write: CLEAR (0x0C) written with bit 1 set
rewire $upper_nor A [find_net u_core.u_register_file._0026_]
rewire $upper_nor B [find_net u_core.u_register_file._0002_]
rewire $upper_nor Y $clear_upper
rewire $write_nor A [find_net u_core.u_register_file._0753_]
rewire $write_nor B [find_net u_core._1074_]
rewire $write_nor Y $write_bit1
rewire $address_mux S $clear_upper
rewire $address_mux A1 [find_net u_core.u_register_file._0020_]
rewire $address_mux X $clear_address
rewire $clear_nand A $clear_address
rewire $clear_nand B $write_bit1
rewire $clear_nand Y $clear_n

# Sticky bit: a pause sets it, a clearing write without a pause clears it
rewire $kept_nand A $paused
rewire $kept_nand B $clear_n
rewire $kept_nand Y $kept_n
rewire $next_nand A $pause_n
rewire $next_nand B $kept_n
rewire $next_nand Y $paused_next
rewire $paused_flop D $paused_next
rewire $paused_flop Q $paused
rewire $paused_flop RESET_B $register_reset

# STATUS read, bit 3
rewire $status_mux S $status_select
rewire $status_mux A0 $read_bit3
rewire $status_mux A1 $paused
rewire $status_mux X $status_bit3
rewire $read_gate A2 $status_bit3

puts "ECO: pins rewired"
foreach move $::moves {
  puts "  $move"
}

# Distances from each spare to the cells that it joins
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts "ECO: each spare pin used, its net, and the nearest other cell on that net (Manhattan distance, um)"
foreach name [list $started_flop $started_mux $hold_nor $pause_nand $paused_flop $upper_nor $write_nor \
    $address_mux $clear_nand $kept_nand $next_nand $status_mux] {
  set inst [find_inst $name]
  lassign [centre $inst] x y
  puts [format "  %s %s at (%.1f, %.1f)" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq "CLK" || [string match "*_low_*" [$net getName]]} {
      continue
    }
    set nearest ""
    set near_name ""
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      lassign [centre $other_inst] ox oy
      set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set near_name [$other_inst getName]
      }
    }
    puts [format "    %-8s %-34s %7.1f  %s" $pin [$net getName] $nearest $near_name]
  }
}

# Fanout of the base's nets that gained a load
foreach net [lsort -unique $::touched_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts [format "ECO: net %-40s %d loads" [$net getName] $loads]
  if {$loads > 8 && ![string match "*_low_*" [$net getName]]} {
    error "ECO: [$net getName] has $loads loads, over the library's fanout limit of 8"
  }
}

# Incremental route of the touched nets alone
source flow/routing_layers.tcl
set nets [lsort -unique $::touched_nets]
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco/route_drc.rpt -verbose 0
check_antennas -report_file $::env(ECO_DIR)/eco/antenna.rpt

puts "ECO: [llength $nets] nets routed again"
foreach net $nets {
  puts "  [$net getName]"
}

write_db $::env(ECO_DIR)/db/6_final.odb
write_def $::env(ECO_DIR)/def/6_final.def
# The netlist leaves out the physical-only cells, as the flow's final one does:
# bond pads, pad-ring corners and fillers, fill cells and antenna diodes
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match bondpad_* $name] || [regexp {^sg13g2_(Corner|Filler[0-9]+|fill_[0-9]+|antennanp)$} $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $::env(ECO_DIR)/orfs/results/ihp-sg13g2/unfolder_chip/base/6_final.v
