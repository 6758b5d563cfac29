set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
read_db $build_dir/$stage.odb
set ::scan_controls_free 1
read_sdc $sdc_func

# ESTIMATE
# The placement estimate of the routed design's cells, with the table under test.
source $::env(RC_TABLE)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# EXTRACTION
if {[info exists ::env(EXTRACT_SPEF)]} {
  extract_for_spef $kit_platform/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
}
