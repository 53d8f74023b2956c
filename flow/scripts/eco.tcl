source $::env(SCRIPTS_DIR)/util.tcl

# The misses were found one mode and corner to a session. This session repairs setup at SS
# alone, so that its port budgets count from the same register as sign-off's.
source flow/scripts/read_libs.tcl
read_corner_libs slow
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A bus pin of a macro matches its name as written, a flop or net named after a bus bit only
# with its brackets escaped
proc find_exact {command name} {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [list]
    if {[catch {$command -quiet $pattern} objects]} {
      continue
    }
    foreach object $objects {
      if {[get_full_name $object] eq $name} {
        lappend found $object
      }
    }
    if {[llength $found]} {
      return $found
    }
  }
  return [list]
}

# Worst setup slack over the paths that each pin given starts, passes or ends, '' if none is timed
proc worst_setup {option pins} {
  set worst ""
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay max $option $pin -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# CLOCK SKEW
# A gated branch of the tree can reach all its registers well before the rest of its clock, as
# the descriptor port registers did on rel11 (83.0 ps of core_clk skew at SS against 80). The
# first buffer below such a branch's gate is swapped to its RVT twin, which has the same layout,
# and the swap stays only if the clock's skew falls, no register arrives later than the clock's
# latest did, and paths from the branch keep the setup slack of the hold swaps below. The swaps
# are made here, before the incremental global route opens, because a swap inside it drops the
# cell's wires. The SPEF is read again after the SDC, as in the timing sessions, since loads
# set after it are otherwise timed wrongly.
read_spef $::env(ECO_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(ECO_SOURCE)/6_final.spef
set skew_target 75.0
set skew_setup 35.0

# The buffer right below the clock gate that drives a register clock pin through buffers and
# inverters, or '' where the pin is on no gated branch
proc gated_branch {pin} {
  set below ""
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $below
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set below $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Late arrival of the rising edge at each register clock pin of a clock, macros left out
proc register_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      dict set arrivals $pin [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc arrival_span {clock} {
  set values [dict values [register_arrivals $clock]]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set skew_swaps 0
foreach clock {core_clk lnk_clk} {
  set arrivals [register_arrivals $clock]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set skew [expr {$latest - $earliest}]
  utl::info FLW 1012 [format "eco: %s skew %.1f ps at SS" $clock $skew]
  if {$skew <= $skew_target} {
    continue
  }

  # Branches with a register ahead of the window, earliest first
  set branch_of [dict create]
  set early [dict create]
  dict for {pin arrival} $arrivals {
    set buffer [gated_branch $pin]
    if {$buffer eq ""} {
      continue
    }
    set name [get_full_name $buffer]
    dict lappend branch_of $name $pin
    if {$arrival < $latest - $skew_target} {
      dict set early $name $buffer
    }
  }
  set candidates [list]
  dict for {name buffer} $early {
    set inst [sta::sta_to_db_inst $buffer]
    if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set pins [dict get $branch_of $name]
    set first [tcl::mathfunc::min {*}[lmap pin $pins {dict get $arrivals $pin}]]
    lappend candidates [list $first $inst $base $pins]
  }

  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate first inst base pins
    set original [$inst getMaster]
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    lassign [arrival_span $clock] new_earliest new_latest
    set new_skew [expr {$new_latest - $new_earliest}]
    set setup [worst_setup -from $pins]
    if {$new_skew < $skew && $new_latest <= $latest + 0.1 && ($setup eq "" || $setup >= $skew_setup)} {
      utl::info FLW 1013 [format "eco: %s skew %.1f to %.1f ps, %s made RVT above %d registers, setup from them %s ps" \
        $clock $skew $new_skew [$inst getName] [llength $pins] $setup]
      set skew $new_skew
      incr skew_swaps
    } else {
      $inst swapMaster $original
    }
    if {$skew <= $skew_target} {
      break
    }
  }
  if {$skew > $skew_target} {
    utl::warn FLW 1014 [format "eco: %s skew stays at %.1f ps" $clock $skew]
  }
}

# Each instance's master and location before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# SCAN OUTPUTS
# Before stitching, a tie cell held each scan_out port low. The stitching moved the port to the
# chain's last net, but a tie left on a net of the port's own name is written out as a second
# driver of the port. Such ties and their nets go.
set rerouted [dict create]
set ties 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      utl::error FLW 1008 "eco: [$net getName] drives [$inst getName], not only a tie cell"
    }
    odb::dbInst_destroy $inst
    incr ties
  }
  odb::dbNet_destroy $net
}
utl::info FLW 1001 "eco: $ties tie cells taken off scan_out nets"

# SCAN HOPS
# Stitching keeps a synchronizer's first stage off the end of a chain but not off the end of a
# domain's segment, where its output would also reach the lockup latch in func mode. On rel13 the
# core reset synchronizer of ring_clk ended chain 0's first segment. Such a flop changes places
# with the flop before it, which rewires three scan nets, and the chain table follows.
set chains_file [open $::env(ECO_CHAINS)]
set chains_header [gets $chains_file]
set chain_rows [list]
while {[gets $chains_file line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $chains_file
set hops 0
for {set index 2} {$index < [llength $chain_rows]} {incr index} {
  lassign [lindex $chain_rows $index] chain position name
  lassign [lindex $chain_rows [expr {$index - 1}]] last_chain last_position last_name
  lassign [lindex $chain_rows [expr {$index - 2}]] other_chain other_position other_name
  if {![string match scan_lockup_* $name] || ![string match *first_stage* $last_name]} {
    continue
  }
  if {$other_chain ne $chain || [string match *first_stage* $other_name] || [string match scan_lockup_* $other_name]} {
    utl::error FLW 1015 "eco: no flop of its own segment can change places with $last_name"
  }
  set latch [$block findInst $name]
  set stage [$block findInst $last_name]
  set other [$block findInst $other_name]
  if {"NULL" in [list $latch $stage $other]} {
    utl::error FLW 1017 "eco: chain $chain names a cell that the database does not hold, near $last_name"
  }
  set into_other [[$other findITerm SI] getNet]
  set from_stage [[$stage findITerm QN] getNet]
  set from_other [[$other findITerm QN] getNet]
  # Only direct scan wires are rewired, since a hold buffer on one would be left behind
  if {[[$latch findITerm D] getNet] ne $from_stage || [[$stage findITerm SI] getNet] ne $from_other} {
    utl::error FLW 1018 "eco: the scan wires around $last_name are not direct"
  }
  [$stage findITerm SI] connect $into_other
  [$other findITerm SI] connect $from_stage
  [$latch findITerm D] connect $from_other
  foreach net [list $into_other $from_stage $from_other] {
    dict set rerouted [$net getName] 1
  }
  set moved [lrange [lindex $chain_rows [expr {$index - 1}]] 2 end]
  set kept [lrange [lindex $chain_rows [expr {$index - 2}]] 2 end]
  lset chain_rows [expr {$index - 2}] [concat $other_chain $other_position $moved]
  lset chain_rows [expr {$index - 1}] [concat $last_chain $last_position $kept]
  incr hops
  utl::info FLW 1019 "eco: $last_name moved ahead of $other_name in chain $chain"
}
set chains_file [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $chains_file $chains_header
foreach row $chain_rows {
  puts $chains_file [join $row "\t"]
}
close $chains_file
utl::info FLW 1016 "eco: $hops synchronizer first stages moved off a lockup latch"

# PORT BUFFERS
# The flow buffered its ports before stitching joined the scan ports, and buffer_ports leaves
# out inputs held by case analysis. Every input that still meets logic gets a buffer beside its
# pin, a clock buffer for scan_clk, which spans the three clock muxes. The functional clock
# ports feed their muxes directly, as the trees were built.
set clock_sources [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}
      || [$bterm getName] in $clock_sources} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set cell BUFx4_ASAP7_75t_R
  if {[$bterm getName] eq "scan_clk"} {
    set cell BUFx12f_ASAP7_75t_SL
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $cell -net [find_exact get_nets [$net getName]] \
    -location $location -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  utl::info FLW 1009 "eco: [$bterm getName] buffered with $cell"
  incr port_buffers
}

# Stitching moved each scan_out port onto the last flop's output net, which also feeds logic.
# Such outputs get a buffer of their own beside the pin.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {!$loads} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
  set port_net [odb::dbNet_create $block port_buffer_net_$port_buffers]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 1009 "eco: [$bterm getName] buffered with [$buffer_master getName]"
  incr port_buffers
}

report_worst_slack -max
report_worst_slack -min

# HOLD
# The scan sessions timed each mode and corner alone and listed every endpoint under the
# margin. Delay cells go right in front of each, sized for the largest shortfall at any corner
# with the delay of a cell at FF, where the cells are fastest: about 15 ps for an HB1xp67,
# 25 ps for an HB2xp67 and 40 ps for an HB4xp67.
set margin $::env(ECO_HOLD_MARGIN)
set shortfalls [dict create]
set setup_ends 0
foreach list [lsort [glob $::env(ECO_LISTS)/*.txt]] {
  set file [open $list]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      utl::error FLW 1002 "eco: unreadable line in $list: $line"
    }
    lassign $line check pin slack
    if {$check eq "setup"} {
      incr setup_ends
      continue
    }
    if {$check ne "hold"} {
      utl::error FLW 1002 "eco: unreadable line in $list: $line"
    }
    set shortfall [expr {$margin - $slack}]
    if {![dict exists $shortfalls $pin] || [dict get $shortfalls $pin] < $shortfall} {
      dict set shortfalls $pin $shortfall
    }
  }
  close $file
}

# A shortfall of a few ps is mended without new wires where the endpoint's driver is an LVT or SLVT
# cell with an RVT twin, which has the same layout but for the threshold layer. For SDFHx1 the twin
# is 5.8 to 7.5 ps slower from clock to QN at FF over the load table, and 18 to 23 ps slower at
# SS, so the swap serves a shortfall of up to 5 ps, and only where every path through the
# driver's output has 35 ps of setup slack at SS (25 ps for the swap, the setup margin and 5 ps
# more). On r6 the two delay cells of the first ECO brought 396 nets to be routed again, and
# the router stopped with DRT-1231 at an SE pin after an hour and a half. On rel13 one delay cell
# at a D pin with an SLVT driver did the same at an SI pin after 40 minutes. An SLVT driver steps
# further to RVT than an LVT one, which the setup checks below bound.
set swap_limit 5.0
set swap_setup 35.0
set swap_capture [expr {11.0 + $::env(ECO_SETUP_MARGIN)}]
set swapped [dict create]
foreach name [dict keys $shortfalls] {
  set shortfall [dict get $shortfalls $name]
  set pins [find_exact get_pins $name]
  if {$shortfall > $swap_limit || [llength $pins] != 1} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set driver [sta::sta_to_db_inst $cell]
  if {[dict exists $swapped [$driver getName]]} {
    dict unset shortfalls $name
    utl::info FLW 1010 [format "eco: %s short by %.1f ps, driver %s made RVT already" $name $shortfall [$driver getName]]
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$driver getMaster] getName] -> base]} {
    utl::info FLW 1011 [format "eco: %s short by %.1f ps, its driver %s is %s" $name $shortfall \
      [$driver getName] [[$driver getMaster] getName]]
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    continue
  }
  set setup [worst_setup -through [get_pins -of_objects $cell -filter "direction == output"]]
  if {$setup ne "" && $setup < $swap_setup} {
    utl::info FLW 1011 [format "eco: %s short by %.1f ps, its driver %s has only %.1f ps of setup" \
      $name $shortfall [$driver getName] $setup]
    continue
  }
  # The twin also needs up to 10.7 ps more setup time at D at SS, so paths into its inputs
  # need that and the setup margin
  set captured [worst_setup -to [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]]
  if {$captured ne "" && $captured < $swap_capture} {
    utl::info FLW 1011 [format "eco: %s short by %.1f ps, its driver %s has only %.1f ps of setup at its inputs" \
      $name $shortfall [$driver getName] $captured]
    continue
  }
  dict set swapped [$driver getName] $twin
  dict unset shortfalls $name
  utl::info FLW 1010 [format "eco: %s short by %.1f ps, driver %s made %s, setup through it %s ps" $name \
    $shortfall [$driver getName] [$twin getName] $setup]
}

set inserted 0
dict for {name shortfall} $shortfalls {
  set pins [find_exact get_pins $name]
  if {[llength $pins] != 1} {
    utl::error FLW 1003 "eco: hold endpoint $name is not one instance pin"
  }
  if {$shortfall > 25} {
    set cells [lrepeat [expr {int(ceil($shortfall / 40.0))}] HB4xp67_ASAP7_75t_R]
  } elseif {$shortfall > 15} {
    set cells HB2xp67_ASAP7_75t_R
  } else {
    set cells HB1xp67_ASAP7_75t_R
  }
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name eco_hold_$inserted \
      -net_name eco_hold_net_$inserted
    incr inserted
  }
  utl::info FLW 1004 [format "eco: %s short by %.1f ps, %s" $name $shortfall $cells]
}
utl::info FLW 1005 "eco: [dict size $shortfalls] hold endpoints, $inserted delay cells, [dict size $swapped] drivers made RVT, $setup_ends setup endpoints listed"

# SLEW AND SETUP
# The parasitics of the nets changed above are gone, so their loads count as pin loads only.
# Slew is repaired at its cause after global route, to 280 ps, which left no pin over the
# Liberty's 320 ps in sign-off on r6. Here pins are held to the Liberty limit only, since on r6 a
# buffer for one pin between 280 and 320 ps would have brought a detailed route of the block.
unset_dont_use HB*xp67_ASAP7_75t_R
repair_design
if {$setup_ends} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
}
report_worst_slack -max
report_worst_slack -min

# PLACEMENT
# Only new and resized cells move; every other cell is locked while they are legalized.
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Every signal net on a new, resized or moved cell loses its wires and is routed again, and so
# does every signal net on a cell within 2 um of one. On r2 the router stopped with DRT-1231 (a pin
# without access point) at an untouched flop beside a moved cell, whose old wires blocked the
# pin's access.
set changed_boxes [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] 1
    }
  }
}
set reach [expr {2 * $dbu}]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach changed_box $changed_boxes {
    lassign $changed_box x0 y0 x1 y1
    if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach
        && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
      set near 1
      break
    }
  }
  if {!$near || [[$inst getMaster] isBlock]} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] 1
    }
  }
}
# Nets that an earlier round's route left with spacing markers against held metal are routed
# again with the rest
set marked 0
if {[file exists $::env(ECO_MARKER_NETS)]} {
  set file [open $::env(ECO_MARKER_NETS)]
  while {[gets $file name] >= 0} {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 1021 "eco: marked net $name is not in the database"
    }
    if {![dict exists $rerouted $name]} {
      dict set rerouted $name 1
      incr marked
    }
  }
  close $file
}
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed [llength $changed_boxes]
utl::info FLW 1006 "eco: $changed cells new, resized or moved, $neighbours cells near them, $marked nets of earlier markers, [dict size $rerouted] nets to route again"
global_route -end_incremental

# The RVT twins go in only now: a master swapped while the incremental global route watched the
# design lost the detailed wires of every net on the cell (r6's first attempt), while the same
# swap outside it keeps them
dict for {name twin} $swapped {
  [$block findInst $name] swapMaster $twin
}

# The route session (eco_route.tcl) takes the access points written here
pin_access

write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
