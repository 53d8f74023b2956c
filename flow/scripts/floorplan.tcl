set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Pin-side channel of every macro, for logic and hold buffers
set channel 10.0

# Macros are placed exactly where asked, so that neighbours can abut. Their M4 pins meet the M4
# tracks when the origin is on a multiple of 48 nm, and column edges are kept on the sites.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# MACROS BY KIND
set fifos {}
set queues {}
set bitmap ""
set transfer_table ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeregfile_64x64 { lappend fifos $inst }
    fakeram7_128x64 { set transfer_table $inst }
    fakeram_256x64 {
      if {[string match *u_bitmap* $name]} {
        set bitmap $inst
      } else {
        lappend queues $inst
      }
    }
  }
}
if {[llength $fifos] != 8 || [llength $queues] != 2 || $bitmap eq "" || $transfer_table eq ""} {
  utl::error FLW 901 "floorplan: expected 8 link FIFOs, 2 queue SRAMs, a bitmap and a transfer table"
}

# LINK FIFOS
# The row sits about 10 um below the north edge, leaving a band for the lnk_clk flops at the
# pins. Half a micron more keeps the band a full channel wide after the macros snap to tracks.
# The master's pins are on its west edge, so a mirrored TX FIFO faces east into its column.
set column_width [snap [expr {$core_width / 4}] 0.054]
set fifo_master [[lindex $fifos 0] getMaster]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set fifo_bottom [snap [expr {$core_top - $channel - 0.5 - $fifo_height}] 0.048]
foreach inst $fifos {
  set name [$inst getName]
  if {![regexp {link[^0-9]*([0-9])} $name -> link] || ![regexp {u_(tx|rx)_fifo} $name -> direction]} {
    utl::error FLW 902 "floorplan: no link or direction in FIFO name $name"
  }
  set column_left [expr {$core_left + $link * $column_width}]
  if {$direction eq "tx"} {
    place_macro -macro_name $name -location [list $column_left $fifo_bottom] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$column_left + $column_width - $fifo_width}] $fifo_bottom] \
      -orientation R0 -exact
  }
}

# DESCRIPTOR QUEUES
# Set back from the west pins, with the intake registers in between, and stacked from one
# channel below the FIFO row.
set queue_master [[lindex $queues 0] getMaster]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set queue_top [snap [expr {$fifo_bottom - $channel}] 0.048]
set queue_names [lsort [lmap inst $queues {$inst getName}]]

# Stacked macros are kept apart by a gap inside their row halos. Abutted, the top data pin of the
# lower macro sat against the obstruction of the upper one and broke M4 spacing after routing.
set stack_gap 0.96
foreach name $queue_names {
  set queue_top [expr {$queue_top - $queue_height}]
  place_macro -macro_name $name -location [list [expr {$core_left + $channel}] $queue_top] -orientation MY -exact
  set queue_top [expr {$queue_top - $stack_gap}]
}

# BITMAP AND TRANSFER TABLE
# Flush with the east edge, the bitmap centred on the middle and the table below it
set bitmap_master [$bitmap getMaster]
set bitmap_width [expr {[$bitmap_master getWidth] / double($dbu)}]
set bitmap_height [expr {[$bitmap_master getHeight] / double($dbu)}]
set bitmap_bottom [snap [expr {$core_bottom + ($core_height - $bitmap_height) / 2}] 0.048]
place_macro -macro_name [$bitmap getName] -location [list [expr {$core_right - $bitmap_width}] $bitmap_bottom] \
  -orientation R0 -exact

set table_master [$transfer_table getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
place_macro -macro_name [$transfer_table getName] \
  -location [list [expr {$core_right - $table_width}] [expr {$bitmap_bottom - $stack_gap - $table_height}]] -orientation R0 -exact

set macros [concat $fifos $queues [list $bitmap $transfer_table]]
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# PIN-SIDE KEEP-OUTS
# The side that faces the macro's signal pins is found from the pins themselves. A soft blockage
# keeps global placement out of a 10 um band there, and legalization may still put the repair
# and hold buffers that every macro input needs into it. The detailed placer takes a partial
# blockage as a hard one, so that kind cannot be used here.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($x) >= abs($y)} {
    return [expr {$x > 0 ? "east" : "west"}]
  }
  return [expr {$y > 0 ? "north" : "south"}]
}

set band [expr {round($channel * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  switch [pin_side $inst] {
    east { set keepout [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]] }
    west { set keepout [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]] }
    north { set keepout [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]] }
    south { set keepout [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]] }
  }
  lassign $keepout x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
    [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
  $blockage setSoft
}

# NARROW CHANNELS
# A gap under one channel wide between two macros, or between a macro and the core edge, is too
# small for useful logic and would only crowd the routes at its mouth. The core edges enter the
# search as thin walls just outside the core.
set walls [list \
  [list [expr {[$core xMin] - 1}] [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [expr {[$core xMax] + 1}] [$core yMax]] \
  [list [$core xMin] [expr {[$core yMin] - 1}] [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMax] [$core xMax] [expr {[$core yMax] + 1}]]]
set obstacles $walls
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set narrow [expr {round($channel * $dbu)}]
set soft_count 0
foreach first $obstacles {
  lassign $first ax1 ay1 ax2 ay2
  foreach second $obstacles {
    lassign $second bx1 by1 bx2 by2
    set gap [expr {$bx1 - $ax2}]
    set low [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    if {$gap > 0 && $gap < $narrow && $high > $low} {
      [odb::dbBlockage_create $block $ax2 $low $bx1 $high] setSoft
      incr soft_count
    }
    set gap [expr {$by1 - $ay2}]
    set low [expr {max($ax1, $bx1)}]
    set high [expr {min($ax2, $bx2)}]
    if {$gap > 0 && $gap < $narrow && $high > $low} {
      [odb::dbBlockage_create $block $low $ay2 $high $by1] setSoft
      incr soft_count
    }
  }
}
utl::info FLW 903 "floorplan: $soft_count soft blockages in narrow channels"

# PINS
# Each group is spread evenly over its stretch of edge, on the layer's tracks
proc place_group {names side layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lsearch -sorted -integer -bisect $tracks [expr {round($from * $dbu)}]]
  set last [lsearch -sorted -integer -bisect $tracks [expr {round($to * $dbu)}]]
  set count [llength $names]
  set free [expr {$last - $first}]
  if {$count > $free} {
    utl::error FLW 904 "floorplan: $count pins do not fit on $free $layer tracks of the $side edge"
  }
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {$first + 1 + int(($index + 0.5) * $free / $count)}]]
    set along [expr {$track / double($dbu)}]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    if {$side eq "west"} {
      set size {0.192 0.024}
    } else {
      set size {0.024 0.192}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Port names in bus order, so a bus keeps its bits together
proc ports {args} {
  set names [list]
  foreach pattern $args {
    set matched [list]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 905 "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# North: link i over its own column, transmit over the TX FIFO and receive over the RX FIFO
for {set link 0} {$link < 4} {incr link} {
  set column_left [expr {$core_left + $link * $column_width}]
  set column_middle [expr {$column_left + $column_width / 2}]
  place_group [ports lnk${link}_tx_credit lnk${link}_tx_mark lnk${link}_tx_retrain lnk${link}_tx_valid \
    lnk${link}_tx_head lnk${link}_tx_flit*] north M5 [expr {$column_left + 1.0}] $column_middle
  place_group [ports lnk${link}_rx_valid lnk${link}_rx_head lnk${link}_rx_flit* lnk${link}_rx_retrain \
    lnk${link}_rx_credit] north M5 $column_middle [expr {$column_left + $column_width - 1.0}]
}
set link_middle [expr {$core_left + 2 * $column_width}]
place_group [ports lnk_clk lnk_rst_n] north M5 [expr {$link_middle - 1.0}] [expr {$link_middle + 1.0}]

# South: AXI4 read in the west half, AXI4 write in the east half
set core_middle [expr {$core_left + $core_width / 2}]
place_group [ports axi_ar* axi_r*] south M5 [expr {$core_left + 1.0}] [expr {$core_middle - 1.0}]
place_group [ports axi_aw* axi_w* axi_b*] south M5 [expr {$core_middle + 1.0}] [expr {$core_right - 1.0}]

# West, below the FIFO row: descriptors to the north, then core clock, completions, ring and scan
set west_span [expr {$fifo_bottom - $core_bottom}]
foreach {group from to} {
  {dsc_valid dsc_queue* dsc_ready* dsc_data*} 0.56 0.98
  {core_clk core_rst_n} 0.52 0.54
  {cpl_valid cpl_ready cpl_data*} 0.38 0.50
  {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} 0.19 0.36
  {scan_clk test_mode scan_en scan_in* scan_out*} 0.01 0.17
} {
  place_group [ports {*}$group] west M4 [expr {$core_bottom + $from * $west_span}] [expr {$core_bottom + $to * $west_span}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 906 "floorplan: port [$bterm getName] has no place on the edge"
  }
}

# M7 RESERVATION
# Routing blockages on M7 in evenly spread vertical bands keep one third of the M7 tracks, over
# the full height, for the buses of the top that cross the block. Each band runs from the
# centre line of its first track to that of its last, so the neighbouring tracks stay usable.
# They repeat about every 12.5 um, which leaves room for a pair of M7 supply straps between two.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set track_count [llength $m7_tracks]
set band_count [expr {max(1, round($die_width / 12.5))}]
set band_tracks [expr {int(ceil($track_count / 3.0 / $band_count))}]
for {set band_index 0} {$band_index < $band_count} {incr band_index} {
  set centre [expr {int(($band_index + 0.5) * $track_count / $band_count)}]
  set first [expr {$centre - $band_tracks / 2}]
  set last [expr {$first + $band_tracks - 1}]
  odb::dbObstruction_create $block $m7 [lindex $m7_tracks $first] [$die yMin] [lindex $m7_tracks $last] [$die yMax]
}
utl::info FLW 907 "floorplan: $band_count M7 bands of $band_tracks tracks, [expr {$band_count * $band_tracks}] of $track_count"
