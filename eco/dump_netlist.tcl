# A routed database is read as it is, a synthesized netlist is linked
if {[info exists ::env(LE_DB)]} {
  read_db $::env(LE_DB)
  set source $::env(LE_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(LE_NETLIST)
  link_design $::env(DESIGN_NAME)
  set source $::env(LE_NETLIST)
}

# CONNECTIONS
# One line an object: the ports, then each instance with its master, then each instance pin
# with its direction and net. Supply pins are left out.
set block [ord::get_db_block]
set file [open $::env(LE_DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $file "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $file "inst\t[$inst getName]\t[$master getName]\t[expr {[$master isBlock] ? "macro" : "cell"}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      puts $file "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    }
  }
}
close $file
utl::info FLW 1101 "netlist dump: [llength [$block getInsts]] instances of $source"
