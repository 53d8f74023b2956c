read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set lef $::env(VIEWS_DIR)/copy_engine.lef

# RESERVED BANDS AND SUPPLY PINS
# Both are spans across the width; the bands come from the floorplan's M7 blockages
set bands [list]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {![llength $bands]} {
  utl::error FLW 961 "abstract: the block has no M7 blockages"
}
set supplies [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend supplies [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# M7 OBSTRUCTIONS
# A band's blockage runs between the centre lines of its outer tracks. The obstruction starts
# at the near edge of the block's first wire beyond them, so that the chip router keeps every
# band track, its outer ones included. Supply pins keep a spacing of the obstruction.
set pitch [expr {[lindex [[$block findTrackGrid $m7] getGridX] 1] - [lindex [[$block findTrackGrid $m7] getGridX] 0]}]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set open [list]
foreach band $bands {
  lassign $band x1 x2
  lappend open [list [expr {$x1 - $pitch + $half_width}] [expr {$x2 + $pitch - $half_width}]]
}
foreach supply $supplies {
  lassign $supply x1 x2
  lappend open [list [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]
}
set x [$die xMin]
set rects [list]
foreach span [lsort -integer -index 0 $open] {
  lassign $span x1 x2
  if {$x1 > $x} {
    lappend rects [list $x $x1]
  }
  set x [expr {max($x, $x2)}]
}
if {$x < [$die xMax]} {
  lappend rects [list $x [$die xMax]]
}

# ABSTRACT
# write_abstract_lef obstructs the whole of M7, so its M7 obstruction is replaced
set abstract $::env(OBJECTS_DIR)/copy_engine_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set text [read $file]
close $file
set lines [list "    LAYER M7 ;"]
foreach rect $rects {
  lassign $rect x1 x2
  lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
if {![regsub {\n    LAYER M7 ;\n( +RECT [^\n]*\n)+} $text "\n[join $lines \n]\n" text]} {
  utl::error FLW 962 "abstract: no M7 obstruction in $abstract"
}
set file [open $lef w]
puts -nonewline $file $text
close $file

# CHECK
# Read back from the written file: no band may be covered, and every M7 gap must lie in a
# band or at a supply pin
set file [open $lef]
set text [read $file]
close $file
if {![regexp {\n  OBS\n(.*?)\n  END} $text -> obstructions] || ![regexp {LAYER M7 ;\n((?: +RECT [^\n]*\n?)+)} $obstructions -> m7_rects]} {
  utl::error FLW 963 "abstract: $lef has no M7 obstruction"
}
set covered 0
set written [list]
foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT +([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+)} $m7_rects] {
  set x1 [expr {round($x1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  lappend written [list $x1 $x2]
  incr covered [expr {$x2 - $x1}]
  foreach band $bands {
    lassign $band b1 b2
    if {$x1 < $b2 && $x2 > $b1} {
      utl::error FLW 964 "abstract: an M7 obstruction in $lef covers the band at [expr {$b1 / double($dbu)}] um"
    }
  }
}
set x [$die xMin]
foreach rect [concat [lsort -integer -index 0 $written] [list [list [$die xMax] [$die xMax]]]] {
  lassign $rect x1 x2
  if {$x1 > $x} {
    set allowed 0
    foreach span $open {
      if {[lindex $span 0] <= $x && $x1 <= [lindex $span 1]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      utl::error FLW 965 "abstract: M7 from [expr {$x / double($dbu)}] to [expr {$x1 / double($dbu)}] um is neither obstructed nor reserved"
    }
  }
  set x [expr {max($x, $x2)}]
}
set band_width 0
foreach band $bands {
  incr band_width [expr {[lindex $band 1] - [lindex $band 0]}]
}
utl::info FLW 966 [format "abstract: %d M7 bands open (%.1f%% of the width), %.1f%% obstructed" \
  [llength $bands] [expr {100.0 * $band_width / [$die dx]}] [expr {100.0 * $covered / [$die dx]}]]
