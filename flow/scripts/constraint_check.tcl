# UNCONSTRAINED PATHS
# check_setup only prints, so its report decides
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose > $report
if {[file size $report] > 0} {
  utl::error FLW 941 "constraints leave paths untimed, see $report"
}
