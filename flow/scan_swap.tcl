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
