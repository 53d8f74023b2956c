source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
source $::env(FASTROUTE_TCL)

# The router's first passes over a routed block rip up and route every net that they find with
# a marker, and four such routes of this stage stopped with DRT-1231 at a pin that no change touched: r2
# and r6 at 70% of the first pass and in the third, rel13's first ECO and the ECO of its scan hop
# both at the same SI pin of link 0's receive gather in the third pass, after 40 minutes each.
# So every net that keeps its wires is made special for the route, with its shapes copied as
# special wires and its guides dropped, and the router keeps it as fixed metal and routes only
# the nets without wires, as release 1.2's ECO was routed (run record link_enable_eco).
# The router's writer replaces every wire that is not FIXED, so each held net's own wire is
# detached from it meanwhile and attached again afterwards. Pin access comes from the ECO
# session, because the router's write-back crashed (signal 11 in dbITerm::setAccessPoint) when
# it computed pin access with the nets held.
proc route_changed_nets {} {
  set held [dict create]
  set routing [list]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial]} {
      continue
    }
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routing [$net getName]
      }
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via [$point getX] [$point getY] STRIPE
        } else {
          # Direction 1 is horizontal and 2 vertical, so that the box is read back as it is
          set width [expr {[$shape xMax] - [$shape xMin]}]
          set height [expr {[$shape yMax] - [$shape yMin]}]
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            STRIPE [expr {$width >= $height ? 1 : 2}]
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set held $net $wire
  }
  utl::info FLW 1022 "eco route: [dict size $held] routed nets held as special nets, [llength $routing] nets to route"

  detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

  dict for {net wire} $held {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
  }
  return $routing
}

# SPACING AGAINST HELD METAL
# The router does not apply every spacing rule of the technology LEF against the held metal
# (corner and end-of-line spacing on M2 to M4 were missed on release 1.2's ECO). After each
# route, the router's rule check runs in a session of its own on boxes around the nets just
# routed, and the nets of each marker are routed again in another round, held metal no longer.
# Releasing them in this session failed on release 1.2's ECO: without their guides they stayed
# unrouted, and with the guides put back the router stopped with DRT-0053.
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set box {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq {}} {
        set box $edges
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
          [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
      }
    }
  }
  return $box
}

proc marker_nets {names round} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron]}]
  set boxes [list]
  foreach name $names {
    set box [wire_box [$block findNet $name]]
    if {$box ne {}} {
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  # Overlapping boxes are merged until none overlap
  set merged 1
  while {$merged} {
    set merged 0
    set result [list]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set placed 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set placed 1
          set merged 1
          break
        }
      }
      if {!$placed} {
        lappend result $box
      }
    }
    set boxes $result
  }
  set stem $::env(RESULTS_DIR)/eco_check_$round
  write_db $stem.odb
  set file [open $stem.boxes w]
  foreach box $boxes {
    puts $file $box
  }
  close $file
  set report $::env(REPORTS_DIR)/eco_route_check_$round.rpt
  exec env ECO_CHECK_DB=$stem.odb ECO_CHECK_BOXES=$stem.boxes ECO_CHECK_REPORT=$report \
    [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) flow/scripts/route_markers.tcl \
    > $::env(LOG_DIR)/6_0_eco_check_$round.log 2>@1
  if {![file exists $report]} {
    utl::error FLW 1023 "eco route: the rule check of round $round wrote no report"
  }
  # A marker counts where it lies between two nets and one of them was routed in this round.
  # Markers of one net alone are left: this check reads the database as it is, and marks shapes
  # of single nets (end-of-line keep-out, metal spacing and width against no other net) that
  # sign-off's routing check passes. On release 1.1's database it gave 25 such markers in a 20 um
  # square of the descriptor intake, the same 25 as in the first round of release 1.2's ECO there.
  # Sign-off's check judges what is left.
  set routed_now [dict create]
  foreach name $names {
    dict set routed_now $name 1
  }
  set nets [dict create]
  set markers 0
  set left 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set marker_nets [list]
    set ours 0
    foreach token [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $token 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 1024 "eco route: marker net [string range $token 4 end] of $report is not in the database"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend marker_nets [$net getName]
        incr ours [dict exists $routed_now [$net getName]]
      }
    }
    if {!$ours || [llength $marker_nets] < 2} {
      incr left
      continue
    }
    incr markers
    foreach name $marker_nets {
      dict set nets $name 1
    }
  }
  close $file
  file delete $stem.odb
  utl::info FLW 1025 "eco route: round $round, [llength $boxes] boxes checked, $markers markers on [dict size $nets] nets, $left markers of one net or of held nets alone left"
  return [dict keys $nets]
}

# A round with markers lists their nets, which lose their wires in the ECO session of
# the next round and are routed again from their own guides there, and stops
proc route_and_check {stage} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  # A database with nothing to route keeps its wires as they are
  if {!$unrouted} {
    utl::info FLW 1029 "eco route: round $stage, no net to route"
    return
  }
  set routed_nets [route_changed_nets]
  set nets [marker_nets $routed_nets $stage]
  if {![llength $nets]} {
    return
  }
  set file [open $::env(ECO_MARKER_NETS) a]
  foreach name $nets {
    puts $file $name
  }
  close $file
  utl::error FLW 1026 "eco route: spacing markers on [llength $nets] nets, listed for another round"
}

route_and_check 0
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# Rerouted long nets can break antenna rules again, and each repair costs another route
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas
  route_and_check $round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} {
  utl::error FLW 1007 "eco route: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 1027 "eco route: routed, [llength [[ord::get_db_block] getInsts]] instances with fill"
