set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate within one period of the mean clock arrival.
# Placement buffered it with BUFx2 to BUFx10, which left the SE pins 29 ps short on routed wires,
# and repair_timing only ground on them. Every buffer of the tree is made a BUFx12f.
set strong [$db findMaster BUFx12f_ASAP7_75t_L]
set resized 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next [list]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[$inst getMaster] ne $strong} {
        $inst swapMaster $strong
        incr resized
      }
      lappend next [[$inst getFirstOutput] getNet]
    }
  }
  set nets $next
}
utl::info FLW 981 "scan enable: $resized buffers made BUFx12f"
detailed_placement

# SLEW MARGIN
# The repair after global routing holds every pin to 280 ps, not the Liberty's 320. On r5 the
# flow saw one pin over 320 and sign-off, on extracted wires, saw 15 at SS and 26 at FF (worst
# 335.7 ps, most of them SE pins of receive gather flops).
set_max_transition 280 [current_design]

# ONE THREAD AFTER PIN ACCESS
# Pin access of the cells that repair adds in this stage numbers their access patterns in an
# order that varies with the threads, so two runs from one database wrote different results and
# their detailed routes went apart. The full pin access keeps its threads, and the rest of the
# stage runs on one.
rename ::pin_access ::pin_access_threaded
proc ::pin_access {args} {
  pin_access_threaded {*}$args
  set_thread_count 1
}
