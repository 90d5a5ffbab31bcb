# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 4
set bin_width 15.0
set max_fanout 8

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
set total [expr {[llength $flops] + [llength $falling]}]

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

# Chain lengths differ by one flop at most, the longer chains first
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# The chains take bands of a quarter ring around the northeast corner of the core,
# where the scan_in and link pads are, the first chain the innermost. Every flop
# is ordered by its distance from the corner, and a first stage carries its second
# stage along as one unit of two.
set core [$block getCoreArea]
set east [expr {[$core xMax] / $dbu}]
set north [expr {[$core yMax] / $dbu}]
set next_flops [dict values $next_stage]
set units {}
foreach inst $flops {
  if {$inst in $next_flops} {
    continue
  }
  lassign [flop_center $inst] x y
  set u [expr {$east - $x}]
  set v [expr {$north - $y}]
  set size [expr {[dict exists $next_stage $inst] ? 2 : 1}]
  lappend units [list $inst [expr {atan2($v, $u)}] [expr {hypot($u, $v)}] $size]
}
set units [lsort -real -index 2 $units]

# Falling-edge flops head the chain whose band holds them, so that no lockup latch
# is needed. The band edges are the radii at the cumulative chain lengths.
set radii {}
foreach inst [concat $flops $falling] {
  lassign [flop_center $inst] x y
  lappend radii [expr {hypot($east - $x, $north - $y)}]
}
set radii [lsort -real $radii]
set edges {}
set filled 0
foreach length [lrange $lengths 0 end-1] {
  incr filled $length
  lappend edges [lindex $radii [expr {$filled - 1}]]
}
set heads [lrepeat $chain_count {}]
set falling_order {}
foreach inst $falling {
  lassign [flop_center $inst] x y
  lappend falling_order [list $inst [expr {hypot($east - $x, $north - $y)}]]
}
foreach entry [lsort -real -index 1 $falling_order] {
  lassign $entry inst r
  set chain 0
  while {$chain < $chain_count - 1 && $r > [lindex $edges $chain]} {
    incr chain
  }
  lset heads $chain [concat [lindex $heads $chain] [list $inst]]
}

# Each band is filled in order of distance. Where a unit of two would overfill it,
# the next single flop goes in instead.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set room [expr {[lindex $lengths $chain] - [llength [lindex $heads $chain]]}]
  set band {}
  while {$room > 0 && [llength $units] > 0} {
    set index 0
    if {[lindex $units 0 3] > $room} {
      set index [lsearch -exact -integer -index 3 $units 1]
      if {$index < 0} {
        error "Scan stitch: no single flop left to fill chain $chain"
      }
    }
    set entry [lindex $units $index]
    set units [lreplace $units $index $index]
    lappend band $entry
    incr room -[lindex $entry 3]
  }
  if {$room != 0} {
    error "Scan stitch: chain $chain is $room flops short"
  }

  # position along the band's middle, then a serpentine across it in bins
  set middle [expr {([lindex $band 0 2] + [lindex $band end 2]) / 2}]
  set keyed {}
  foreach entry $band {
    lassign $entry inst angle r
    set bin [expr {int(floor($angle * $middle / $bin_width))}]
    lappend keyed [list $inst $bin [expr {$bin % 2 ? -$r : $r}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order [lindex $heads $chain]
  foreach entry $keyed {
    set inst [lindex $entry 0]
    lappend order $inst
    if {[dict exists $next_stage $inst]} {
      lappend order [dict get $next_stage $inst]
    }
  }
  lappend chains $order
}
if {[llength $units] > 0} {
  error "Scan stitch: [llength $units] flops left over"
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
  if {[llength $order] != [lindex $lengths $chain]} {
    error "Scan stitch: chain $chain has [llength $order] flops, not [lindex $lengths $chain]"
  }
  lset chains $chain $order
}

# stitching: scan_in pad, flops, the A1 input of the scan output mux
set split_cell [[ord::get_db] findMaster sg13g2_buf_2]
set split 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[[$block findInst pad_scan_in_${chain}.u_cell] findITerm p2c] getNet]
  set previous_flop ""
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous

    # A scan input that takes a flop's output past the fanout limit would be moved
    # behind a buffer by the repair, which breaks the chain as the floorplan check
    # traces it. The functional loads get that buffer here instead.
    if {$previous_flop ne "" && [llength [$previous getITerms]] - 1 > $max_fanout} {
      set buffer [odb::dbInst_create $block $split_cell scan_split_buffer_$split]
      set functional [odb::dbNet_create $block scan_split_net_$split]
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$previous getITerms] {
        if {![$iterm isOutputSignal] && $iterm ne $scan_input} {
          set box [[$iterm getInst] getBBox]
          incr sum_x [$box xMin]
          incr sum_y [$box yMin]
          incr loads
          $iterm disconnect
          $iterm connect $functional
        }
      }
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $functional
      $buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
      $buffer setPlacementStatus PLACED
      incr split
    }

    set previous [pin_net $inst Q]
    set previous_flop $inst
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
global_connect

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
puts "Scan stitch: flop-to-flop wire of $wires um, $split flop outputs split at the fanout limit"
