set flow_lib flow/lib
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
source $flow_lib/extraction.tcl
read_db $build_dir/$::env(STAGE).odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
extract_timing_parasitics

# WORST PATHS
# Five worst setup paths at the slow corner and five worst hold paths at the fast one, one a endpoint, with the
# share of the slack that the clock skew takes: capture latency less launch latency (positive helps setup).
set report [open $::env(PATHS) w]
foreach {kind corner delay} {setup slow max hold fast min} {
  puts $report "$kind at $corner"
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $corner -group_path_count 5 -endpoint_path_count 1 -format full -digits 3
  }
  set rows {}
  foreach block [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
    regexp {^\s*(\S+)} $block -> start
    regexp {Endpoint:\s*(\S+)} $block -> end
    regexp {(-?[0-9.]+)\s+slack} $block -> slack
    set delays [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $block]
    set skew [expr {[llength $delays] >= 4 ? [lindex $delays 3] - [lindex $delays 1] : 0.0}]
    lappend rows [list $slack $skew $start $end]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    lassign $row slack skew start end
    puts $report [format "  %7.3f ns  skew %+.3f ns  %s -> %s" $slack $skew $start $end]
  }
}
close $report
