source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/6_0_le_placed.odb
source $::env(FASTROUTE_TCL)

# The router's first passes rip up and route every net of the block, which took 25 minutes a
# pass and 28 GB on r6, and stopped with DRT-1231 at an untouched pin. For the route, every net
# that keeps its wires is made special, with its shapes copied as special wires and its guides
# dropped, so that the router keeps it as fixed metal and routes only the nets without wires.
# The router's writer replaces every wire that is not FIXED, so each held net's own wire is
# detached from it meanwhile and attached again afterwards. Pin access comes from the placement
# session, because its write-back crashed (signal 11 in dbITerm::setAccessPoint) when the router
# computed it with the nets held, and a pin_access run in this session left the router with the
# nets as they were before they were held.
proc route_changed_nets {} {
  set held [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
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
  utl::info FLW 1219 "link enable: [dict size $held] routed nets held as special nets"

  detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/le_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

  dict for {net wire} $held {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
  }
}

route_changed_nets
write_db $::env(RESULTS_DIR)/6_0_le_routed.odb

# Rerouted long nets can break antenna rules again, and each repair costs another route
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas
  route_changed_nets
}
check_antennas -report_file $::env(REPORTS_DIR)/le_antennas.log
if {![design_is_routed -verbose]} {
  utl::error FLW 1217 "link enable: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 1220 "link enable: routed, [llength [[ord::get_db_block] getInsts]] instances with fill"
