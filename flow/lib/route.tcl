set flow_lib [file dirname [file normalize [info script]]]
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl
source $flow_lib/steps.tcl

read_db $build_dir/5_1_grt.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# OVERFLOW
# A global route with overflow leaves the detailed router hours of work and still ends with faults.
set file [open $build_dir/reports/5_1_grt_overflow.txt]
lassign [read $file] overflow edges
close $file
# A block's settings may let a few tracks pass where the detailed router was seen to clear them.
if {$overflow > ([info exists route_overflow_allowed] ? $route_overflow_allowed : 0)} {
  error "global route left an overflow of $overflow tracks on $edges gcell edges"
}

# DETAILED ROUTE
read_guides $build_dir/5_1_grt.guide
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt

# ANTENNAS
# The router cures what it finds; what is left gets diodes and a second route.
if {[check_antennas -report_file $build_dir/reports/5_2_route_antenna.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt
  check_antennas -report_file $build_dir/reports/5_2_route_antenna.rpt
}

# REPAIR ON EXTRACTED WIRES
# Slew at the SRAM inputs and a few long crossings of the channel mouths showed only on extracted wires.
repair_routed [corner_rules slow]
check_antennas -report_file $build_dir/reports/5_2_route_antenna.rpt

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
write_verilog $build_dir/5_2_route.v
