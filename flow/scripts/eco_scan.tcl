set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# ONE MODE AND ONE CORNER
# Each mode and corner is timed in a session of its own on the routed database and its
# extracted wires, as sign-off times them, since port budgets and latencies mix across corners.
source flow/scripts/read_libs.tcl
read_corner_libs $corner
read_db $::env(ECO_SOURCE)/6_final.odb
read_spef $::env(ECO_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
read_spef $::env(ECO_SOURCE)/6_final.spef

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ENDPOINTS TO MEND
# One line an endpoint: the check, the pin and its slack in ps
set margin $::env(ECO_HOLD_MARGIN)
set file [open $::env(ECO_LIST) w]
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  puts $file [format "hold %s %.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  puts $file [format "setup %s %.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
close $file
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
utl::info FLW 1000 "eco scan: $mode $corner written"
