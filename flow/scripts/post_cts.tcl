set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro gets a leaf buffer of its own, driven by the net that drives the nearest leaf
# buffer of its tree, so that it is clocked at the same depth as the registers around it.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  set macro_pin [$macro findITerm $pin_name]
  set pin_box [$macro_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Walk the buffers below the tree root, through buffers only
  set nearest ""
  set nearest_distance ""
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} {
        continue
      }
      # A leaf drives registers, while the buffers that feed clock gates sit higher up
      set leaf 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match {[DS]DF*} [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        lappend nets $output
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 953 "clock tree: no leaf buffer below $root_name for $inst_name/$pin_name"
  }

  set leaf_inst [$nearest getInst]
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] macro_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block macro_clock_$index]
  $buffer_net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect [$nearest getNet]
    } elseif {[$term isOutputSignal]} {
      $term connect $buffer_net
    }
  }
  $macro_pin connect $buffer_net

  # Beside the pin, outside the macro's halo; detailed placement legalizes it
  set macro_box [$macro getBBox]
  set offset [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $offset}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 954 "clock tree: $index macro clock pins hung on their trees"
detailed_placement

# TREE LATENCIES ACROSS DOMAINS
# In shift mode scan_clk runs down all three trees, so every domain crossing becomes a hold path.
# Buffers at the roots of the lnk_clk and ring_clk trees bring their mean register latency to
# that of core_clk. Func loses nothing, since its crossing bounds ignore clock latency and each
# port budget counts from its own tree.
source /opt/signoff/sdc.tcl
proc mean_latencies {} {
  set means [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set total 0.0
    dict for {pin corners} $pins {
      set total [expr {$total + [dict get $corners slow]}]
    }
    dict set means $clock [expr {$total / [dict size $pins] * 1e12}]
  }
  return $means
}

proc delay_root {clock count} {
  set block [ord::get_db_block]
  set mux [$block findInst u_${clock}_clock_mux/u_mux]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$mux getLocation] x y
  set index 0
  for {set added 0} {$added < $count} {incr added} {
    while {[$block findInst ${clock}_root_delay_$index] ne "NULL"} {
      incr index
    }
    set root [[$mux findITerm Y] getNet]
    set name ${clock}_root_delay_$index
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$root getName]] -buffer_name $name \
      -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# The first buffer at a root speeds the tree up, since the mux drives the root net weakly, so
# the delay of one buffer is measured at the second.
estimate_parasitics -placement
set before [mean_latencies]
delay_root lnk 1
estimate_parasitics -placement
set first [dict get [mean_latencies] lnk_clk]
delay_root lnk 1
estimate_parasitics -placement
set second [dict get [mean_latencies] lnk_clk]
set step [expr {$second - $first}]
if {$step <= 0} {
  utl::error FLW 956 "clock tree: a root buffer made lnk_clk faster by [expr {-$step}] ps"
}
delay_root lnk [expr {round(([dict get $before core_clk] - $second) / $step)}]
delay_root ring [expr {round(([dict get $before core_clk] - [dict get $before ring_clk]) / $step)}]
detailed_placement
estimate_parasitics -placement
set after [mean_latencies]
dict for {clock mean} $after {
  utl::info FLW 955 [format "clock tree: %s mean latency at SS %.1f ps, was %.1f ps" $clock $mean [dict get $before $clock]]
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the registers once the tree exists
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# TIMING REPAIR
# The platform bars every fractional-drive cell, the hold buffers HB1xp67 to HB4xp67 among them.
# Their RVT versions are freed for this repair, since each does the work of several BUFx2.
unset_dont_use HB*xp67_ASAP7_75t_R
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
