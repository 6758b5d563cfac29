set flow_lib flow/lib
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
set signoff_rc 1
set view_corners $::env(CORNER)
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
source $flow_lib/extraction.tcl

# TIMING
# The flow's extraction as the block's settings give it, or a SPEF given from elsewhere.
read_db $build_dir/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { extract_timing_parasitics }

# PATHS
set file [open $::env(ENDPOINTS)]
set endpoints [split [string trim [read $file]] "\n"]
close $file
foreach pin $endpoints {
  puts "ENDPOINT $pin"
  report_checks -to [get_pins $pin] -path_delay $::env(SIDE) -format full_clock_expanded -fields {input_pin} -digits 4
}
