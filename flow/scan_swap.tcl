# Scan flops in place of the functional ones, before the power grid is built

set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[[$block findInst pad_scan_en.u_cell] findITerm p2c] getNet]

# Flops that timing repair at the floorplan sized up are swapped too, and later
# repairs size the scan flops again. Until the chains are stitched after global
# placement, each scan input repeats the flop's own data input, so that no pin
# floats and no path is added.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_flop $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $pins D]
  incr swapped
}
puts "Scan swap: $swapped flops now sg13g2_sdfrbpq_1"

# Clock gates that synthesis made from register enables come with their test
# enable tied low, at times through buffers. Joined to scan_en, they open in
# scan shift, so that every chain shifts through the registers behind them.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set joined 0
set constants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} {
    continue
  }
  # The repair at the floorplan may already have buffered scan_en on its way to
  # the RTL's own gates, with buffers or inverter pairs
  set buffers {}
  set inverted 0
  set input ""
  set driver [net_driver $net]
  while {$driver ne "" && [string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
    lappend buffers $driver
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq $scan_enable} {
      break
    }
    set driver [net_driver $input]
  }
  if {$input eq $scan_enable && !$inverted} {
    continue
  }
  foreach buffer $buffers {
    dict set constants [$buffer getName] $buffer
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_tielo" || $inverted} {
    set source [expr {$driver eq "" ? "no driver" : "[$driver getName] ([[$driver getMaster] getName])"}]
    puts "Error: clock gate [$inst getName] has its test enable on [$net getName] from $source, neither scan_en nor tied low"
    exit 1
  }
  dict set constants [$driver getName] $driver
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}

# Ties and buffers that now drive nothing go, with their nets
set removed 0
set changed 1
while {$changed} {
  set changed 0
  dict for {name cell} $constants {
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      dict unset constants $name
      odb::dbInst_destroy $cell
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
}
puts "Scan swap: $joined clock gates joined to scan_en, $removed tie cells and buffers removed"
