# Every supply pin on its net, and both core nets joined from pad to cell

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "Supply check: $unconnected supply pins unconnected"
}

check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/2_pdn_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/2_pdn_vss.rpt
