set flow_lib [file dirname [file normalize [info script]]]
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
source $flow_lib/kit.tcl
source $block_dir/config.tcl

# One session writes the abstract, netlist, parasitics and constraints, and one for each corner its timing model.
# With several corners loaded, the fast model took the slow corner's clock-to-output.
set corner $::env(CORNER)
set view_corners [list $corner]
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
read_db $build_dir/6_final.odb
file mkdir $views_dir

if {$::env(VIEW) eq "common"} {
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]

  # ABSTRACT AND NETLIST
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v

  # PARASITICS
  extract_for_spef $kit_platform/rcx_patterns.rules
  write_spef $views_dir/$design.spef

  # CONSTRAINTS
  # The model's constraints leave the ports' driving cells out: the top's own drivers count once, not twice.
  write_sdc $views_dir/$design.sdc
  set source [open $views_dir/$design.sdc]
  set model [open $views_dir/${design}_model.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} { puts $model $line }
  }
  close $source
  close $model
} else {
  # TIMING MODEL
  read_sdc $views_dir/${design}_model.sdc
  read_spef $views_dir/$design.spef
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}
