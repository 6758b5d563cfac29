set flow_lib [file dirname [file normalize [info script]]]
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
source $flow_lib/extraction.tcl

read_db $build_dir/5_3_eco.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b next to some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# RESULTS
# The DEF goes out ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# TIMING ON EXTRACTED WIRES
extract_timing_parasitics
foreach corner $view_corners {
  puts "final $corner: setup [format %.3f [worst_slack -max -scene $corner]] ns, hold [format %.3f [worst_slack -min -scene $corner]] ns"
}
puts "final: total negative setup [format %.2f [total_negative_slack -max]] ns"
