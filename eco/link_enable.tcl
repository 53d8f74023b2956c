source $::env(SCRIPTS_DIR)/util.tcl

source flow/scripts/read_libs.tcl
read_corner_libs {slow fast}
read_db $::env(LE_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

remove_fillers

# Each instance's master and location before the changes, fill left out
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# CONE FILE
# Names hold brackets and backslashes, so lines are split on tabs and never read as lists
set registers [list]
set register_lines [dict create]
set clock_twins [dict create]
set gates [list]
set gate_masters [dict create]
set connections [list]
set leaves [dict create]
set patch_points [dict create]
set file [open $::env(LE_CONES)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    register {
      lappend registers [lindex $fields 1]
      dict set register_lines [lindex $fields 1] [lrange $fields 2 end]
    }
    clock {
      dict set clock_twins [lindex $fields 1] [split [lindex $fields 2] " "]
    }
    gate {
      lappend gates [lindex $fields 1]
      dict set gate_masters [lindex $fields 1] [lindex $fields 2]
    }
    connect {
      lappend connections [lrange $fields 1 3]
    }
    leaf {
      dict set leaves [lindex $fields 1] [lrange $fields 2 4]
    }
    point {
      dict set patch_points [lindex $fields 1] [lrange $fields 2 3]
    }
    default {
      utl::error FLW 1201 "link enable: unreadable line in $::env(LE_CONES): $line"
    }
  }
}
close $file
utl::info FLW 1202 "link enable: [llength $registers] registers, [llength $gates] gates, [dict size $leaves] leaves, [dict size $patch_points] patch points"

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Nets whose pins change lose their wires
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# NEW REGISTERS
# Each is made the scan twin of its synthesized flop, as the flow's scan swap does
set new_cells [list]
foreach name $registers {
  lassign [dict get $register_lines $name] master change
  if {$change ne "new"} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
    utl::error FLW 1203 "link enable: $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_${flavour}] $name]
  lappend new_cells $inst
}

# NETS OF THE CONES
# A leaf is the net that the same-named register, macro pin or port drives in the routed database,
# or a routed net that the cone file names. A port buffered by the flow is reached through its
# buffer. Every other net of the cone file becomes a new net.
set anchors [dict create]
set net_map [dict create]
set leaf_nets [dict create]
set leaf_loads [dict create]
dict for {net leaf} $leaves {
  lassign $leaf kind name pin
  if {$kind eq "net"} {
    # A routed net that a copied cone or a patch cell reads as it is
    set routed [$block findNet $name]
    if {$routed eq "NULL"} {
      utl::error FLW 1204 "link enable: net $name is not in the routed database"
    }
    set driver [$routed getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend anchors [$routed getName] [center $driver]
    } elseif {[llength [$routed getBTerms]]} {
      set box [[lindex [$routed getBTerms] 0] getBBox]
      dict lappend anchors [$routed getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 1204 "link enable: no port $name"
    }
    set routed [$bterm getNet]
    set loads [$routed getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set routed [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
      dict lappend anchors [$routed getName] [center [[[lindex $loads 0] getInst] getFirstOutput]]
    } else {
      set box [$bterm getBBox]
      dict lappend anchors [$routed getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1204 "link enable: leaf $name is not in the routed database"
    }
    set routed [output_net $inst $pin]
    if {[$inst getPlacementStatus] ne "NONE"} {
      dict lappend anchors [$routed getName] [center [$inst findITerm $pin]]
    }
  }
  dict set net_map $net $routed
  dict set leaf_nets [$routed getName] 1
}
# A patch point is a routed net whose loads its patch cell takes over; the cell reads it
dict for {token point} $patch_points {
  lassign $point name output
  set routed [$block findNet $name]
  if {$routed eq "NULL" || [$routed getFirstOutput] eq "NULL"} {
    utl::error FLW 1204 "link enable: patch point $name is not a driven net of the routed database"
  }
  dict set net_map $token $routed
  dict lappend anchors $name [center [$routed getFirstOutput]]
}
set created 0
foreach connection $connections {
  set net [lindex $connection 2]
  if {![dict exists $net_map $net]} {
    dict set net_map $net [odb::dbNet_create $block le_net_$created]
    incr created
  }
}
foreach name $registers {
  set net [lindex [dict get $register_lines $name] 2]
  if {![dict exists $net_map $net]} {
    utl::error FLW 1205 "link enable: D net $net of $name is driven by no cone gate or leaf"
  }
}

# GATES
set index 0
foreach gate $gates {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $gate_masters $gate]] le_cell_$index]
  dict set gate_insts $gate $inst
  lappend new_cells $inst
  incr index
}
foreach connection $connections {
  lassign $connection gate pin net
  set routed [dict get $net_map $net]
  set iterm [[dict get $gate_insts $gate] findITerm $pin]
  $iterm connect $routed
  touch $routed
  if {[dict exists $leaf_nets [$routed getName]] && [$iterm isInputSignal]} {
    dict lappend leaf_loads [$routed getName] $iterm
  }
}

# PATCH POINTS
# The loads of each point move to its patch cell's output
dict for {token point} $patch_points {
  lassign $point name output
  set routed [$block findNet $name]
  set patch_net [dict get $net_map $output]
  set patch_cell [[$patch_net getFirstOutput] getInst]
  set moved 0
  foreach iterm [$routed getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $patch_cell} {
      continue
    }
    dict lappend anchors [$patch_net getName] [center $iterm]
    $iterm disconnect
    $iterm connect $patch_net
    incr moved
  }
  if {!$moved || [llength [$routed getBTerms]]} {
    utl::error FLW 1222 "link enable: patch point $name has no loads to move, or drives a port"
  }
  touch $routed
  touch $patch_net
}

# REGISTER INPUTS
# A changed register keeps the delay cells and buffers that feed its D pin alone, and the head
# of that chain moves to the new cone. The nets left behind are swept below.
set dead_nets [list]
foreach name $registers {
  lassign [dict get $register_lines $name] master change data
  set inst [$block findInst $name]
  set routed [dict get $net_map $data]
  if {$change eq "patched"} {
    continue
  }
  if {$change eq "new"} {
    [$inst findITerm D] connect $routed
    touch $routed
    if {[dict exists $leaf_nets [$routed getName]]} {
      dict lappend leaf_loads [$routed getName] [$inst findITerm D]
    }
    continue
  }
  set head [$inst findITerm D]
  while {1} {
    set net [$head getNet]
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]]
        || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set head [[$driver getInst] findITerm A]
  }
  set old [$head getNet]
  $head disconnect
  $head connect $routed
  touch $old
  touch $routed
  lappend dead_nets [$old getName]
  dict lappend anchors [$routed getName] [center $head]
}

# SWEEP
# Gates of the old cones that now drive nothing go, back to the first gate that still has a load.
# Nets are held by name, since a destroyed net's handle must not be used again.
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}
set removed_cells 0
while {[llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [load_count $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
      || [string match le_* [$inst getName]]} {
    continue
  }
  set inputs [list]
  set outputs [list]
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getNet] getName]
      incr live [load_count [$iterm getNet]]
    } else {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {$live} {
    continue
  }
  odb::dbInst_destroy $inst
  incr removed_cells
  foreach name $outputs {
    set output [$block findNet $name]
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      dict unset touched $name
      odb::dbNet_destroy $output
    }
  }
  foreach name $inputs {
    dict set touched $name 1
    lappend dead_nets $name
  }
}
utl::info FLW 1206 "link enable: $removed_cells cells of the old cones swept"

# INITIAL PLACEMENT
# Each new cell goes to the mean of the pins it connects, the fixed pins counting by their
# place and the new cells by their current guess, until the guesses settle
set core [$block getCoreArea]
set positions [dict create]
# A new register counts its D net only, so that it stays with its own module's logic and its
# output runs to the loads that it gained
set cell_nets [dict create]
foreach inst $new_cells {
  set nets [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
        && (![string match SDF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] eq "D")} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set cell_nets [$inst getName] $nets
  dict set positions [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set net_cells [dict create]
dict for {name nets} $cell_nets {
  foreach net $nets {
    dict lappend net_cells $net $name
  }
}
for {set pass 0} {$pass < 50} {incr pass} {
  dict for {name nets} $cell_nets {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net $nets {
      set points [list]
      if {[dict exists $anchors $net]} {
        lappend points {*}[dict get $anchors $net]
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} {
          lappend points [dict get $positions $other]
        }
      }
      if {![llength $points]} {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      foreach point $points {
        set net_x [expr {$net_x + [lindex $point 0]}]
        set net_y [expr {$net_y + [lindex $point 1]}]
      }
      set sum_x [expr {$sum_x + $net_x / [llength $points]}]
      set sum_y [expr {$sum_y + $net_y / [llength $points]}]
      incr count
    }
    if {$count} {
      dict set positions $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# LEAF BUFFERS
# A leaf whose new loads lie more than 10 um from its driver reaches them through a buffer of
# its own beside the driver, so that the old loads keep their timing. The wire to the new cone
# gates of release 1.1 put 6.4 fF on the core reset synchronizer and cost 43 ps of setup on
# the receive gather paths behind it.
set leaf_buffers 0
dict for {name loads} $leaf_loads {
  if {![dict exists $anchors $name]} {
    continue
  }
  set driver [lindex [dict get $anchors $name] 0]
  set far 0
  foreach iterm $loads {
    lassign [dict get $positions [[$iterm getInst] getName]] x y
    if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > 10 * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set pins [lmap iterm $loads {sta::find_pin [$iterm getName]}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
    -location [list [expr {[lindex $driver 0] / double($dbu)}] [expr {[lindex $driver 1] / double($dbu)}]] \
    -buffer_name le_leaf_buffer_$leaf_buffers -net_name le_leaf_net_$leaf_buffers
  set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  lappend new_cells $buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
  incr leaf_buffers
}
utl::info FLW 1221 "link enable: $leaf_buffers leaves buffered for their new loads"

# CLOCK AND SCAN ENABLE OF NEW REGISTERS
# A new register takes the clock leaf and scan enable net of the nearest register of its own
# module on the same clock
set domains [dict create]
set file [open $::env(LE_CHAINS)]
gets $file
set chain_rows [list]
while {[gets $file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $file
foreach row $chain_rows {
  dict set domains [lindex $row 2] [lindex $row 4]
}
proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}
set new_registers [list]
foreach name $registers {
  if {[lindex [dict get $register_lines $name] 1] ne "new"} {
    continue
  }
  set inst [$block findInst $name]
  set best ""
  foreach twin [dict get $clock_twins $name] {
    set other [$block findInst $twin]
    if {$other eq "NULL" || ![dict exists $domains $twin]} {
      continue
    }
    if {$best eq "" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  if {$best eq ""} {
    utl::error FLW 1207 "link enable: no register in the routed database shares the clock of $name"
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_registers [list $inst [dict get $domains [$best getName]]]
  utl::info FLW 1208 "link enable: $name clocked as [$best getName]"
}

# SCAN
# Each new register goes into the chain link nearest to it whose two flops share its domain.
# Registers that pick the same link follow each other, nearest to the link's first flop first.
# Every SDFH inverts, and the flush check counts the inversions from the chain lengths written
# below.
set links [dict create]
foreach entry $new_registers {
  lassign $entry inst domain
  set best ""
  set best_distance 0
  for {set index 0} {$index + 1 < [llength $chain_rows]} {incr index} {
    set first [lindex $chain_rows $index]
    set second [lindex $chain_rows [expr {$index + 1}]]
    if {[lindex $first 0] ne [lindex $second 0] || [lindex $first 4] ne $domain || [lindex $second 4] ne $domain
        || ![string match SDF* [lindex $first 3]] || ![string match SDF* [lindex $second 3]]} {
      continue
    }
    set from [$block findInst [lindex $first 2]]
    set to [$block findInst [lindex $second 2]]
    set length [expr {[distance $inst $from] + [distance $inst $to]}]
    if {$best eq "" || $length < $best_distance} {
      set best $index
      set best_distance $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 1209 "link enable: no chain link in $domain for [$inst getName]"
  }
  dict lappend links $best $inst
}
set inserted_rows [dict create]
dict for {index insts} $links {
  set first [$block findInst [lindex [lindex $chain_rows $index] 2]]
  set second [$block findInst [lindex [lindex $chain_rows [expr {$index + 1}]] 2]]
  set keyed [lmap inst $insts {list [distance $inst $first] $inst}]
  set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set scan_in [$second findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  touch $net
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    touch $net
  }
  $scan_in connect $net
  dict set inserted_rows $index $ordered
  utl::info FLW 1210 "link enable: [llength $ordered] registers into chain [lindex [lindex $chain_rows $index] 0] after [$first getName]"
}

# Chain list of the ECO variant, positions counted again
set file [open $::env(LE_CHAINS_OUT) w]
puts $file "chain\tposition\tinstance\tcell\tclock"
set position 0
set chain ""
for {set index 0} {$index < [llength $chain_rows]} {incr index} {
  set row [lindex $chain_rows $index]
  if {[lindex $row 0] ne $chain} {
    set chain [lindex $row 0]
    set position 0
  }
  puts $file [join [list $chain $position {*}[lrange $row 2 4]] \t]
  incr position
  if {[dict exists $inserted_rows $index]} {
    foreach inst [dict get $inserted_rows $index] {
      puts $file [join [list $chain $position [$inst getName] [[$inst getMaster] getName] [lindex $row 4]] \t]
      incr position
    }
  }
}
close $file

global_connect
write_db $::env(RESULTS_DIR)/6_0_le_netlist.odb

# HOLD ON THE NEW PATHS
# The changed and new registers' D pins and the new scan links are timed at both corners on
# placement parasitics. A shortfall below the margin gets delay cells in front of the pin, as
# the routed ECO mends hold, where the pin's setup slack at SS covers three times their delay.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set hold_pins [list]
foreach name $registers {
  lappend hold_pins [[[$block findInst $name] findITerm D] getName]
}
dict for {index insts} $inserted_rows {
  foreach inst $insts {
    lappend hold_pins [[$inst findITerm SI] getName]
  }
  lappend hold_pins [[[$block findInst [lindex [lindex $chain_rows [expr {$index + 1}]] 2]] findITerm SI] getName]
}
set margin $::env(LE_HOLD_MARGIN)
set delay_cells 0
foreach name $hold_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    utl::error FLW 1211 "link enable: no timing pin $name"
  }
  set hold ""
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    set hold [get_property $path slack]
  }
  set setup ""
  foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
    set setup [get_property $path slack]
  }
  if {$hold eq "" || $hold >= $margin} {
    utl::info FLW 1212 [format "link enable: %s hold %s ps, setup %s ps" $name $hold $setup]
    continue
  }
  set shortfall [expr {$margin - $hold}]
  if {$shortfall > 25} {
    set cells [lrepeat [expr {int(ceil($shortfall / 40.0))}] HB4xp67_ASAP7_75t_R]
    set delay [expr {40.0 * [llength $cells]}]
  } elseif {$shortfall > 15} {
    set cells HB2xp67_ASAP7_75t_R
    set delay 25.0
  } else {
    set cells HB1xp67_ASAP7_75t_R
    set delay 15.0
  }
  if {$setup ne "" && $setup < 3 * $delay + $::env(ECO_SETUP_MARGIN)} {
    utl::warn FLW 1213 [format "link enable: %s hold %.1f ps, but only %.1f ps of setup, left as it is" $name $hold $setup]
    continue
  }
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name le_hold_$delay_cells -net_name le_hold_net_$delay_cells
    incr delay_cells
  }
  utl::info FLW 1214 [format "link enable: %s hold %.1f ps, setup %.1f ps, %s" $name $hold $setup $cells]
}
foreach inst [$block getInsts] {
  if {[string match le_hold_* [$inst getName]]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
utl::info FLW 1215 "link enable: $delay_cells delay cells"

# PLACEMENT
# Only new cells move; every other cell is locked while they are legalized
set locked [list]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ROUTING
# Nets with changed pins lose their wires, and so does every net whose wire crosses a new cell
# on M1 or M2 (vias from them included), where it would keep the router from the new pins.
# Other nets near the new cells keep their wires.
set rerouted $touched
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set rerouted [[$iterm getNet] getName] 1
    }
  }
}
set bin [expr {5 * $dbu}]
set near_bins [dict create]
foreach cell $new_cells {
  set box [$cell getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend near_bins $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc crosses_new_cell {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  if {$layer ni {M1 M2}} {
    return 0
  }
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
    for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
      if {![dict exists $::near_bins $x,$y]} {
        continue
      }
      foreach box [dict get $::near_bins $x,$y] {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
          return 1
        }
      }
    }
  }
  return 0
}
set crossing 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
    continue
  }
  set found 0
  $path_iterator begin $wire
  while {!$found && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      if {[crosses_new_cell [$path_shape cget -shape]]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    dict set rerouted [$net getName] 1
    incr crossing
  }
}
# Nets that an earlier round's route left with spacing markers against held metal are routed
# again with the rest
set marked 0
if {[file exists $::env(LE_MARKER_NETS)]} {
  set file [open $::env(LE_MARKER_NETS)]
  while {[gets $file name] >= 0} {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 1223 "link enable: marked net $name is not in the database"
    }
    if {![dict exists $rerouted $name]} {
      dict set rerouted $name 1
      incr marked
    }
  }
  close $file
}
set wires 0
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 1216 "link enable: [dict size $touched] nets with changed pins, $crossing nets crossing new cells, $marked nets of earlier markers, [dict size $rerouted] nets to route, $wires wires taken off"
global_route -end_incremental

# FIGURES
set added 0
set after [dict create]
foreach inst [$block getInsts] {
  dict set after [$inst getName] 1
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
utl::info FLW 1218 "link enable: $added cells added, $removed cells removed, $created nets new, [dict size $rerouted] nets to route"

# The route session takes the access points written here
pin_access

write_db $::env(RESULTS_DIR)/6_0_le_placed.odb
