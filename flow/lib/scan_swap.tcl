# SCAN FLOPS
# A scan flop has more pins than its plain twin, so the master can't be swapped in place: each flop is rebuilt
# under its own name with its nets, and its scan enable joins the scan enable port. Scan inputs stay open until
# the chains are stitched after global placement.
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  lassign [dict get $scan_twins $plain] scan_master scan_input scan_enable
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm $scan_enable] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
