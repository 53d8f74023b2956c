read_db $::env(RESULTS_DIR)/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
# Every flop is counted as the scan flop that replaces it after floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}_${flavour}]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# SQUARE CORE AT 52 PERCENT
set utilization 0.52
set row_height 0.27
set margin 1.08
set needed [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($needed) / $row_height))}]
set side [expr {$rows * $row_height}]
set die [expr {$side + 2 * $margin}]

puts [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2 needed" $cell_area $macro_area $needed]
puts [format "core side %.2f um (%d rows)" $side $rows]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die $die]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
