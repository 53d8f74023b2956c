# Prints the [power] feed points for signoff/copy_engine.toml: one on each M7 supply strap where a
# chip M8 grid of 20 um pitch, starting 10 um above the die's lower edge, would cross it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pitch 20.0

puts "\[power\]"
foreach name {VDD VSS} {
  set points [list]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$die yMin] / $dbu + $pitch / 2.0}]} {$y < [$box yMax] / $dbu} {set y [expr {$y + $pitch}]} {
        if {$y > [$box yMin] / $dbu} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    puts stderr "error: no M7 strap on $name"
    exit 1
  }
  puts "sources.$name = \[[join [lsort -unique $points] {, }]\]"
}
