set flow_lib [file dirname [file normalize [info script]]]
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
source $flow_lib/margins.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl

read_db $build_dir/4_cts.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# GLOBAL ROUTE
# Every horizontal track counts at the channel mouths, where each net between a channel and the west region
# crosses, so only Metal2 keeps a share back for the cells' pins.
set_routing_layers -signal [join $signal_layers -]
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -allow_congestion

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "global route, before repair: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
global_route -start_incremental
# A fifth of each slew limit stays in hand for the detours of the detailed route, which took the SRAM inputs
# past their limit on routed wires.
repair_design -slew_margin [expr {[info exists repair_slew_margin] ? $repair_slew_margin : 20}]
repair_timing -setup -setup_margin $margin(route)
source $flow_lib/hold.tcl
source $flow_lib/region_join.tcl
detailed_placement
global_route -end_incremental

# GLOBAL ROUTE AGAIN
# The incremental route moves only the nets that repair changed, around the fixed routes of all others, and it
# left 2 tracks of overflow where a route of every net left none. So every net is routed again. The earlier
# routes' congestion markers are cleared first, since a route without congestion would report them again.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
file delete $build_dir/reports/5_1_grt_congestion.rpt
global_route -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -allow_congestion

# OVERFLOW
# Each congested gcell edge of the report counts its congestion, the tracks over capacity on its layers; its
# usage and capacity fields are summed over layers and can read below capacity. The detailed route refuses to
# start on a stage with any.
set overflow 0
set edges 0
# The router writes the report only where some gcell edge is full.
if {![file exists $build_dir/reports/5_1_grt_congestion.rpt]} { close [open $build_dir/reports/5_1_grt_congestion.rpt w] }
set report [open $build_dir/reports/5_1_grt_congestion.rpt]
foreach {all capacity usage congestion} [regexp -all -inline {capacity:(\d+) usage:(\d+) congestion:(\d+)} [read $report]] {
  incr overflow $congestion
  incr edges
}
close $report
set file [open $build_dir/reports/5_1_grt_overflow.txt w]
puts $file "$overflow $edges"
close $file
puts "global route: overflow $overflow tracks on $edges gcell edges"

# SUMMARY
estimate_parasitics -global_routing
puts "global route: setup [format %.3f [worst_slack -max]] ns, total [format %.2f [total_negative_slack -max]] ns"
puts "global route: hold [format %.3f [worst_slack -min]] ns, total [format %.2f [total_negative_slack -min]] ns"

write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
write_verilog $build_dir/5_1_grt.v
