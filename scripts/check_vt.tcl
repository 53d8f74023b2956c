# INPUTS
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "VT CHECK FAILED: DATABASE is not given or does not exist"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS BY THRESHOLD VOLTAGE
# Logic cells only
set cells [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[string match DECAP* [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr cells $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total [expr {[dict get $cells L] + [dict get $cells R] + [dict get $cells SL]}]
if {$total == 0} {
  puts "VT CHECK FAILED: no standard cells in $::env(DATABASE)"
  exit 1
}
set total_area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]

# REPORT
set limit_percent 35.0
puts [format "%-14s %8s %8s %10s %8s  %s" flavour cells share "area um2" limit result]
set failures 0
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set share [expr {100.0 * [dict get $cells $flavour] / $total}]
  set result "-"
  set limit "-"
  if {$flavour eq "SL"} {
    set limit [format "%.0f%%" $limit_percent]
    set result [expr {$share <= $limit_percent ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
  }
  puts [format "%-14s %8d %7.1f%% %10.1f %8s  %s" $name [dict get $cells $flavour] $share [dict get $areas $flavour] $limit $result]
}
puts [format "%-14s %8d %8s %10.1f" total $total "" $total_area]
if {[llength $unknown]} {
  puts "VT CHECK FAILED: cells of no known flavour: [lsort -unique $unknown]"
  exit 1
}
if {$failures} {
  puts "VT CHECK FAILED: SLVT above $limit_percent% of cells"
  exit 1
}
puts "VT CHECK PASSED"
exit 0
