set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
source $flow_lib/steps.tcl

# DESIGN AND PARASITICS AS THE STAGE SAW THEM
# Placement is timed on ideal clocks, the later stages on the tree, the global route on its own routes made
# again, and the final design extracted. Synthesis writes its own list, with its own estimate of the wires.
set ::scan_controls_free 1
read_db $build_dir/$stage.odb
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $sdc_func
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
switch -glob $stage {
  3_place - 4_cts { estimate_parasitics -placement }
  5_1_grt {
    foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default { extract_timing_parasitics }
}

# ENDPOINT SLACKS
# The final stage lists its worst endpoints; an earlier stage gives its slack at each endpoint of that list.
set output [open $::env(SLACKS) w]
if {[info exists ::env(ENDPOINTS)]} {
  set file [open $::env(ENDPOINTS)]
  foreach line [split [string trim [read $file]] "\n"] {
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set slack [expr {$pin eq "" ? "missing" : [format %.4f [get_property $pin slack_max]]}]
    puts $output "$name $slack"
  }
  close $file
} else {
  # Each path group gives its worst, and the list keeps the worst of all groups.
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  foreach entry [lrange [lsort -real -index 1 $found] 0 [expr {$::env(COUNT) - 1}]] {
    puts $output [format "%s %.4f" {*}$entry]
  }
}
close $output
