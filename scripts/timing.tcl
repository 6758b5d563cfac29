set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
read_db $build_dir/$stage.odb
read_sdc $sdc_func
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
estimate_parasitics -placement

set report [open $build_dir/reports/${stage}_timing.rpt w]

# SUMMARY
puts $report "worst setup slack [format %.3f [worst_slack -max]] ns, total [format %.2f [total_negative_slack -max]] ns"
puts $report "worst hold slack [format %.3f [worst_slack -min]] ns, total [format %.2f [total_negative_slack -min]] ns"
puts $report ""

# WORST ENDPOINTS
# One line per endpoint: slack, path group, logic depth (cells between the launching register or port and the
# endpoint), start and end. The path's pins run back from the endpoint, through the data path, to the launching
# register's clock pin.
puts $report [format "%8s %-12s %5s  %s" slack group depth "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
  set end_cell [get_full_name [get_cells -quiet -of_objects [$path_end pin]]]
  set cells {}
  set start ""
  foreach pin [[$path_end path] pins] {
    set start [get_full_name $pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength [get_property $pin clocks]]} break
    if {$cell ne "" && [get_full_name $cell] ni [concat $cells [list $end_cell]]} { lappend cells [get_full_name $cell] }
  }
  if {$cell ne "" && [get_full_name $cell] in $cells} { set cells [lrange $cells 0 end-1] }
  set depth [llength $cells]
  puts $report [format "%8.3f %-12s %5d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [$path_end path_group] $depth \
    $start [get_full_name [$path_end pin]]]
}
puts $report ""
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $build_dir/reports/${stage}_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $build_dir/reports/${stage}_timing.rpt
