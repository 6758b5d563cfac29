set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
source $flow_lib/steps.tcl

# TREE AS THE MARGIN CHECK SAW IT
set ::scan_controls_free 1
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
estimate_parasitics -placement

# Rising-edge clock arrival in ns, midway between early and late.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# LEAD OF EACH GATE
# A gate's lead is how much earlier its CLK pin sees the edge than the registers that launch its enable.
set output [open $::env(LEADS) w]
puts $output [format "%-44s %7s %9s %7s %7s %7s" gate clock launches first mean lead]
set leads {}
foreach gate [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"] { get_full_name $cell }]] {
  set gate_arrival [clock_arrival [get_pins $gate/CLK]]
  if {$gate_arrival eq ""} continue
  set launches {}
  foreach start [get_fanin -to [get_pins $gate/GATE] -startpoints_only] {
    if {![get_property $start is_register_clock]} continue
    set arrival [clock_arrival $start]
    if {$arrival ne ""} { lappend launches $arrival }
  }
  if {![llength $launches]} continue
  set first [tcl::mathfunc::min {*}$launches]
  set mean [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
  lappend leads [expr {$mean - $gate_arrival}]
  puts $output [format "%-44s %7.3f %9d %7.3f %7.3f %7.3f" $gate $gate_arrival [llength $launches] $first $mean \
    [expr {$mean - $gate_arrival}]]
}
close $output
puts [format "gate lead at %s: %d gates, mean %.3f ns, largest %.3f ns" $stage [llength $leads] \
  [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [tcl::mathfunc::max {*}$leads]]
