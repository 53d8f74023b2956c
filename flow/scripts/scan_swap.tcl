set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# scan_replace does not work on this kit, and dbInst swapMaster refuses masters with more pins,
# so each flop is rebuilt under its own name as the scan flop of the same edge and drive.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    utl::error FLW 911 "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_${flavour}]
  set name [$inst getName]
  set connections [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 912 "scan swap: $swapped flops replaced by scan flops"
