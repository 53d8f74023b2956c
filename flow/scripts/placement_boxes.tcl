read_db $::env(DATABASE)
set block [ord::get_db_block]
set boxes [open $::env(BOXES) w]

# ONE BOX A LINE
# kind, then the corners in database units, after a first line with the units
proc write_box {file kind box} {
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $boxes "dbu [$block getDbUnitsPerMicron]"
write_box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* [$master getName]] || [string match DLL* [$master getName]]} {
    set kind scan
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set kind cell
  }
  write_box $boxes $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  write_box $boxes blockage [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  write_box $boxes band [$obstruction getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      write_box $boxes port $box
    }
  }
}
close $boxes
