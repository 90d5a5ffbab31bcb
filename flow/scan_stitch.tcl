# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 4
set bin_width 15.0

proc flop_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# scan flops, with the falling-edge ones told by the inverter on their clock
set flops {}
set falling {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[pin_net $inst CLK] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    lappend falling $inst
  } else {
    lappend flops $inst
  }
}

# Synchronizer first stages, each followed in its chain by the stage it feeds
set first_stages {}
set next_stage {}
foreach inst [concat $flops $falling] {
  if {[string match *.stage1* [$inst getName]]} {
    lappend first_stages $inst
    foreach iterm [[pin_net $inst Q] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
        dict set next_stage $inst [$iterm getInst]
      }
    }
  }
}

# Chains must be equal, so the count left over stays out of them: first stages of
# reset synchronizers, whose data input is a constant and whose reset the tester drives.
set total [expr {[llength $flops] + [llength $falling]}]
set spare [expr {$total % $chain_count}]
set excluded {}
foreach inst $first_stages {
  if {[llength $excluded] == $spare} {
    break
  }
  set driver [[pin_net $inst D] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    lappend excluded $inst
    dict unset next_stage $inst
  }
}
if {[llength $excluded] != $spare} {
  error "Scan stitch: $spare flops must stay out of the chains, but only [llength $excluded] have a constant input"
}
set length [expr {($total - $spare) / $chain_count}]

# The chains take bands of a quarter ring around the northeast corner of the core,
# where the scan_in and link pads are, the first chain the innermost. Each chain starts
# at the core's north edge, sweeps round the corner in a serpentine across its band,
# and ends at the east edge.
set core [$block getCoreArea]
set east [expr {[$core xMax] / $dbu}]
set north [expr {[$core yMax] / $dbu}]
set next_flops [dict values $next_stage]
set placed {}
foreach inst $flops {
  if {$inst in $excluded || $inst in $next_flops} {
    continue
  }
  lassign [flop_center $inst] x y
  set u [expr {$east - $x}]
  set v [expr {$north - $y}]
  lappend placed [list $inst [expr {atan2($v, $u)}] [expr {hypot($u, $v)}]]
}
set placed [lsort -real -index 2 $placed]

# falling-edge flops head the chain of their band
set falling_order {}
foreach inst $falling {
  lassign [flop_center $inst] x y
  lappend falling_order [list $inst [expr {hypot($east - $x, $north - $y)}]]
}
set falling_order [lsort -real -index 1 $falling_order]

set chains {}
set outers {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # band members, where a first stage brings its second stage along
  set room $length
  set band {}
  while {$room > 0 && $start < [llength $placed]} {
    set entry [lindex $placed $start]
    incr start
    lappend band $entry
    incr room -1
    if {[dict exists $next_stage [lindex $entry 0]]} {
      incr room -1
    }
  }
  if {$chain == $chain_count - 1} {
    set band [concat $band [lrange $placed $start end]]
  }
  set inner [lindex $band 0 2]
  set outer [lindex $band end 2]
  lappend outers $outer
  set middle [expr {($inner + $outer) / 2}]

  # position along the band's middle, then a serpentine across it in bins
  set keyed {}
  foreach entry $band {
    lassign $entry inst angle r
    set bin [expr {int(floor($angle * $middle / $bin_width))}]
    set across [expr {$bin % 2 ? -$r : $r}]
    lappend keyed [list $inst $bin $across]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach entry $keyed {
    set inst [lindex $entry 0]
    lappend order $inst
    if {[dict exists $next_stage $inst]} {
      lappend order [dict get $next_stage $inst]
    }
  }
  lappend chains $order
}

# Falling-edge flops go to the start of the chain whose band holds them, so that no
# lockup latch is needed. The flops they displace from the end of one chain close
# the next one, whose end lies on the same band edge.
set heads [lrepeat $chain_count {}]
foreach entry $falling_order {
  lassign $entry inst r
  set chain 0
  while {$chain < $chain_count - 1 && $r > [lindex $outers $chain]} {
    incr chain
  }
  lset heads $chain [concat [lindex $heads $chain] [list $inst]]
}
set carry {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [concat [lindex $heads $chain] [lindex $chains $chain]]
  set keep [expr {$length - [llength $carry]}]
  set next_carry [lrange $order $keep end]
  lset chains $chain [concat [lrange $order 0 [expr {$keep - 1}]] $carry]
  set carry $next_carry
}
if {[llength $carry] > 0} {
  error "Scan stitch: [llength $carry] flops left over"
}

# A chain must not end on a first stage, nor split one from its second stage
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  while {[lindex $order end] in $first_stages} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set inst [lindex $order $index]
    if {[dict exists $next_stage $inst] && [lindex $order [expr {$index + 1}]] ne [dict get $next_stage $inst]} {
      error "Scan stitch: [$inst getName] is split from its second stage in chain $chain"
    }
  }
  lset chains $chain $order
}

# stitching: scan_in pad, flops, the A1 input of the scan output mux
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[[$block findInst pad_scan_in_${chain}.u_cell] findITerm p2c] getNet]
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $inst Q]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }
  set mux [$block findInst "u_core.gen_scan_out\[$chain\].u_mux.u_cell"]
  if {$mux eq "NULL"} {
    error "Scan stitch: no scan output mux for chain $chain"
  }
  set mux_input [$mux findITerm A1]
  $mux_input disconnect
  $mux_input connect $previous
}

# chain order for the shift simulation
file mkdir $::env(SCAN_DIR)
set out [open $::env(SCAN_DIR)/chains.txt w]
puts $out "# chain position flop edge (netlist names without escapes): scan_in\[chain\] feeds position 0, the last position drives link_data\[chain\] in test mode"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $out "$chain $position [string map {\\ {}} [$inst getName]] [expr {$inst in $falling ? "fall" : "rise"}]"
    incr position
  }
}
close $out

set lengths {}
set wires {}
foreach order $chains {
  lappend lengths [llength $order]
  set wire 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [flop_center [lindex $order $index-1]] x0 y0
    lassign [flop_center [lindex $order $index]] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  lappend wires [format %.0f $wire]
}
puts "Scan stitch: $total scan flops, chains of $lengths, [llength $falling] falling-edge flops at chain starts"
puts "Scan stitch: flop-to-flop wire of $wires um"
foreach inst $excluded {
  puts "Scan stitch: [$inst getName] stays out of the chains"
}
