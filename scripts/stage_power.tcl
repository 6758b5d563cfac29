set flow_lib flow/lib
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
set view_corners typical
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
read_db $build_dir/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
estimate_parasitics -placement

# CLOCK POWER
# The clock nets switch every cycle whatever the workload, so the clock group is the figure that compares trees.
# The other groups take the tool's default activity and are no estimate of the workload's power.
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::clock_cells} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { incr tree_cells }
  }
}
with_output_to_variable text { report_power }
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  puts $text
  error "stage power: no clock group in the power report"
}
puts [format "STAGE_POWER stage=%s clock_mw=%.3f clock_internal_mw=%.3f clock_switching_mw=%.3f tree_cells=%d" \
  $::env(STAGE) [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] $tree_cells]
