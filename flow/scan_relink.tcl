# Scan links back on the flop outputs, after the repair at placement

# The repair puts buffers on a flop's output where the net feeds resets or SRAM inputs,
# and may leave the next flop's scan input behind one of them. The scan input goes back
# on the flop's own output, which the floorplan check traces; where that passes the
# fanout limit, a functional load takes the scan input's place behind the buffer.
set block [ord::get_db_block]
set max_fanout 8
set relinked 0
set chains [open $::env(SCAN_DIR)/chains.txt]
set previous {}
while {[gets $chains line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "Scan relink: no flop $name"
  }
  if {$position > 0} {
    set output [[$previous findITerm Q] getNet]
    set scan_input [$inst findITerm SCD]
    set behind [$scan_input getNet]
    if {$behind ne $output} {
      $scan_input disconnect
      $scan_input connect $output
      if {[llength [$output getITerms]] - 1 > $max_fanout} {
        foreach iterm [$output getITerms] {
          set master [[$iterm getInst] getMaster]
          if {![$iterm isOutputSignal] && $iterm ne $scan_input && ![$master isSequential] && [$master getType] eq "CORE"} {
            $iterm disconnect
            $iterm connect $behind
            break
          }
        }
      }
      incr relinked
    }
  }
  set previous $inst
}
close $chains
puts "Scan relink: $relinked scan inputs moved back onto flop outputs"

# spare cells
source flow/spare_cells.tcl
