# Every endpoint timed

set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
if {[file size $report] > 0} {
  error "Constraint check: unconstrained endpoints, see $report"
}
