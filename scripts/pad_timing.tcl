# Pad timing of one mode at one corner on a routed layout, for the pad list (run by scripts/pad_list.py)

set out $::env(PAD_TIMING_OUT)
file delete $out

# Layout and the corner's views
foreach lef $::env(PAD_TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(PAD_TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(PAD_TIMING_DEF)

# Constraints after the tree, then the parasitics
# The SPEF is read after the SDC because the SDC's set_load is not seen by nets
# whose delays were already reduced from an earlier SPEF.
set ::clock_tree_built 1
read_sdc $::env(PAD_TIMING_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PAD_TIMING_SPEF)

# Parasitics on every loaded net but those from the bond pads to the pad cells,
# which are joined by abutment and have no wires of their own
set block [ord::get_db_block]
report_parasitic_annotation -report_unannotated > $out.annotation
set stream [open $out.annotation]
set report [split [read $stream] \n]
close $stream
file delete $out.annotation
set unannotated [lsearch -regexp $report {^Found \d+ unannotated}]
set partial [lsearch -regexp $report {^Found \d+ partially}]
if {$unannotated < 0 || $partial < 0 || [lindex $report $partial] ne "Found 0 partially unannotated drivers."} {
  error "Pad timing: parasitics not read in full"
}
foreach name [lrange $report $unannotated+1 $partial-1] {
  set name [string trim $name]
  if {[get_ports -quiet $name] ne ""} {
    continue
  }
  set pin [$block findITerm $name]
  if {$pin eq "NULL"} {
    error "Pad timing: no parasitics on the net of $name"
  }
  set net [$pin getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0} {
    error "Pad timing: no parasitics on the net of $name"
  }
}

set file [open $out.part w]
puts $file "mode\t$::env(PAD_TIMING_MODE)"
puts $file "corner\t$::env(PAD_TIMING_CORNER)"
foreach key {layout parasitics constraints} variable {PAD_TIMING_DEF PAD_TIMING_SPEF PAD_TIMING_SDC} \
        digest $::env(PAD_TIMING_SHA256) {
  puts $file "$key\t$::env($variable)\t$digest"
}

# Clock pins, timed below by their pads alone
set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
}

# Worst path of each kind from each input and to each output, late and early
# Paths from an input count only where they end at a register or SRAM pin. With
# test_mode held, a bound from an input also ends at the deselected input of a
# bypass mux, which is no register.
set sequential {}
foreach pin [all_registers -data_pins] {
  dict set sequential [get_full_name $pin] 1
}

proc worst {port direction side} {
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  set found {}
  foreach end [find_timing_paths $way [get_ports $port] -path_delay $side -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$direction eq "input" && ![dict exists $::sequential $endpoint]} {
      continue
    }
    set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_full_name [$end target_clk]]}]
    set kind [expr {[$end is_path_delay] ? "bound" : $clock}]
    dict incr count $kind
    dict set clocks $kind $clock 1
    dict set roles $kind [$end check_role] 1
    if {![dict exists $found $kind]} {
      set launch [get_property $end startpoint_clock]
      dict set found $kind [list path $port $side $kind [format %.4f [get_property $end slack]] \
        [format %.4f [expr {[$end data_arrival_time] * 1e9}]] $clock \
        [get_full_name [get_property $end startpoint]] $endpoint \
        [expr {$launch in {"" NULL} ? "-" : [get_full_name $launch]}]]
    }
  }
  if {![dict size $found]} {
    return [join [list none $port $side] \t]
  }
  set lines {}
  dict for {kind line} $found {
    lappend lines [join [concat [lrange $line 0 end-1] [list [dict get $count $kind] \
      [join [dict keys [dict get $roles $kind]] ,] [join [dict keys [dict get $clocks $kind]] ,] [lindex $line end]]] \t]
  }
  join $lines \n
}

foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    puts $file [worst $port $direction $side]
  }
}

# Clock pins and forwarded clocks: the pad's own delay, between its pin and its core side
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      continue
    }
    set from ""
    foreach pin [[$bterm getNet] getITerms] {
      set cell [[$pin getInst] getName]
      set outside [get_pins $cell/[[$pin getMTerm] getName]]
      if {[get_pins -quiet $cell/p2c] ne ""} {
        lassign [list $outside [get_pins $cell/p2c]] from to
      } elseif {[get_pins -quiet $cell/c2p] ne ""} {
        lassign [list [get_pins $cell/c2p] $outside] from to
      }
    }
    if {$from eq ""} {
      error "Pad timing: no pad cell on clock pin $port"
    }
    foreach edge {rise fall} {
      set delay($edge) [expr {[get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge]}]
    }
    puts $file [format "clock\t%s\t%s\t%.4f\t%.4f" $port [get_full_name $clock] $delay(rise) $delay(fall)]
  }
}

puts $file "end"
close $file
file rename -force $out.part $out
puts "Pad timing: $out written"
