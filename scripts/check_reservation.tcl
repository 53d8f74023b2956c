set failures 0

proc row {figure value limit result} {
  global failures
  puts [format "%-44s %12s %10s  %s" $figure $value $limit $result]
  if {$result eq "FAIL"} {
    incr failures
  }
}

proc stop {message} {
  puts "RESERVATION CHECK FAILED: $message"
  exit 1
}

# M7 tracks that a shape blocks: those whose wire would come within spacing of it
proc blocked_tracks {x_min x_max} {
  global tracks reach
  set found [list]
  set index [expr {[lsearch -integer -bisect $tracks [expr {$x_min - $reach}]] + 1}]
  while {$index < [llength $tracks] && [lindex $tracks $index] < $x_max + $reach} {
    lappend found $index
    incr index
  }
  return $found
}

# INPUTS
foreach name {DATABASE LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    stop "$name is not given or does not exist"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

# BANDS
set bands [list]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
if {![llength $bands]} {
  stop "no M7 obstructions in $::env(DATABASE)"
}
set short 0
foreach band $bands {
  lassign $band x_min x_max y_min y_max
  if {$y_min > [$die yMin] || $y_max < [$die yMax]} {
    incr short
  }
  foreach index [blocked_tracks $x_min $x_max] {
    set reserved($index) 1
  }
}
set reserved_count [array size reserved]
set share [expr {100.0 * $reserved_count / [llength $tracks]}]
row "M7 bands" [llength $bands] - -
row "bands short of the full height" $short 0 [expr {$short ? "FAIL" : "pass"}]
row "M7 tracks reserved (% of [llength $tracks])" [format "%.1f" $share] ">= 33.3" \
  [expr {$reserved_count * 3 >= [llength $tracks] ? "pass" : "FAIL"}]

# BLOCK SHAPES ON RESERVED TRACKS
# Wires, vias, straps, pins, fill and macros
set m7_shapes [list]
set routed_nets 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set on_m7 [expr {[$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7}]
        } else {
          set on_m7 [expr {[$shape getTechLayer] eq $m7}]
        }
        if {$on_m7} {
          lappend m7_shapes [list [$net getName] [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set on_m7 [expr {[$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$box getTechLayer] eq $m7}]
      }
      if {$on_m7} {
        lappend m7_shapes [list [$net getName] [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list "pin [$bterm getName]" [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7} {
    set box [$fill getRect]
    lappend m7_shapes [list fill [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m7} {
      set area [$inst getBBox]
      lappend m7_shapes [list "macro [$inst getName]" [$area xMin] [$area xMax]]
    }
  }
}
if {!$routed_nets} {
  stop "$::env(DATABASE) has no routed nets"
}
set intruders [list]
foreach shape $m7_shapes {
  lassign $shape owner x_min x_max
  foreach index [blocked_tracks $x_min $x_max] {
    if {[info exists reserved($index)]} {
      lappend intruders $owner
      break
    }
  }
}
row "routed nets" $routed_nets - -
row "block M7 shapes" [llength $m7_shapes] - -
row "block M7 shapes on reserved tracks" [llength $intruders] 0 [expr {[llength $intruders] ? "FAIL" : "pass"}]
foreach owner [lrange [lsort -unique $intruders] 0 9] {
  puts "  on a reserved track: $owner"
}

# HAND-OFF LEF
# Reserved tracks must be open over the full height, and every other M7 track must be covered
# over the full height by an obstruction or a supply pin, so the top can use the bands alone.
read_lef -library $::env(LEF)
set abstract [[ord::get_db] findMaster [$block getName]]
if {$abstract eq "NULL"} {
  stop "$::env(LEF) has no macro [$block getName]"
}
if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
  stop "the macro in $::env(LEF) is [$abstract getWidth] by [$abstract getHeight], the die [$die dx] by [$die dy]"
}
set covers [list]
set signal_pins 0
foreach box [$abstract getObstructions] {
  if {[$box getTechLayer] eq $m7} {
    lappend covers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set obstruction_count [llength $covers]
foreach mterm [$abstract getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
      lappend covers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set closed_reserved 0
set open_other 0
set height [$die dy]
set index 0
foreach track $tracks {
  set track [expr {$track - [$die xMin]}]
  set spans [list]
  foreach cover $covers {
    lassign $cover x_min x_max y_min y_max
    if {$track > $x_min - $reach && $track < $x_max + $reach} {
      lappend spans [list $y_min $y_max]
    }
  }
  if {[info exists reserved($index)]} {
    if {[llength $spans]} {
      incr closed_reserved
    }
  } else {
    set reached 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y_min y_max
      if {$y_min > $reached} {
        break
      }
      set reached [expr {max($reached, $y_max)}]
    }
    if {$reached < $height} {
      incr open_other
    }
  }
  incr index
}
row "LEF M7 obstructions" $obstruction_count - -
row "LEF signal pins on M7" $signal_pins 0 [expr {$signal_pins ? "FAIL" : "pass"}]
row "LEF reserved tracks not open" $closed_reserved 0 [expr {$closed_reserved ? "FAIL" : "pass"}]
row "LEF other tracks not covered" $open_other 0 [expr {$open_other ? "FAIL" : "pass"}]

# VERDICT
if {$failures} {
  puts "RESERVATION CHECK FAILED: $failures figures beyond their limits"
  exit 1
}
puts "RESERVATION CHECK PASSED"
exit 0
