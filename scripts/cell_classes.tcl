set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SCAN ENABLE TREE
set enable_cells {}
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} continue
    if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} continue
    dict set enable_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}

# CLASSES
# By the cell and by the names that the steps give the cells they add.
proc class_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[string match spare_* $name]} { return spare }
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} { return fill }
  if {[string match *tie* $master]} { return tie }
  if {[string match tie_tree_* $name]} { return "tie tree" }
  if {[string match reset_tree_* $name]} { return "reset tree" }
  if {[dict exists $::enable_cells $name] || $master eq $::scan_out_gate} { return scan }
  if {$master eq $::clock_gate_cell || [regexp {^(clkbuf|clkinv|clock_balance|gate_drive)} $name]} { return "clock tree" }
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { return "clock tree" }
  }
  if {[string match hold* $name]} { return hold }
  if {[regexp {^(rebuffer|load_slew|fanout|max_cap|wire|split|input|output|remap|clone|sram_input)} $name]} { return repair }
  set liberty [lindex [get_lib_cells -quiet $master] 0]
  if {$liberty ne "" && [get_property $liberty is_sequential]} { return register }
  return logic
}
array unset count
array unset area
foreach inst [$block getInsts] {
  set class [class_of $inst]
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {([info exists area($class)] ? $area($class) : 0.0) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
# Spare clusters have a line only where the layout has them, so the tie target counts the block's own ties.
foreach class {logic register scan "clock tree" "reset tree" hold repair tie "tie tree" spare fill macro} {
  if {$class eq "spare" && ![info exists count($class)]} continue
  if {![info exists count($class)]} { set count($class) 0; set area($class) 0.0 }
  puts [format "CELLS %s %-10s %7d %12.1f" $stage [string map {" " _} $class] $count($class) $area($class)]
}
