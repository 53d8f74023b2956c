set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# ONE CORNER
# With several corners loaded, the fast view gets the slow clock-to-output
source flow/scripts/read_libs.tcl
read_corner_libs $corner
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model counts the driving cell of the clock port into every arc, so the view is
# written from the mode's SDC less its set_driving_cell lines. The SPEF is read again after
# the SDC, because loads set after it are otherwise timed wrongly.
set file [open $::env([string toupper $mode]_SDC)]
set constraints [read $file]
close $file
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set stripped $::env(OBJECTS_DIR)/${mode}_without_drivers.sdc
set file [open $stripped w]
puts $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $stripped
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -library_name copy_engine_${mode}_$corner -cell_name copy_engine $views/copy_engine_${mode}_$corner.lib

# TIMING AS SIGNED OFF
foreach line $drivers {
  eval $line
}
read_spef $::env(RESULTS_DIR)/6_final.spef
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/copy_engine_$mode.sdc
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_min_period

# CLOCK TREES
# Insertion and skew over the registers, as the port budgets measure them
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [list]
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $clock $corner \
    [llength $times] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
}
set slowest 0.0
foreach pin [all_registers -clock_pins] {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts [format "clock pins %s: slew at most %.1f ps" $corner $slowest]
