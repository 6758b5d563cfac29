# CLOCK TREES
# laypnr's tree builder spends skew on the data paths, past -max_skew, when it sees them: the clk tree spread
# over 0.7 ns. The trees are therefore built for balance alone, within the block's bounds.
proc build_clock_trees {} {
  clock_tree_synthesis -max_skew $::clock_max_skew -max_slew $::clock_max_slew -no_timing
}

# EXTRACTION
# laypnr hands an extraction to the timer only with -for_timing; without it, timing saw no wires at all. For a
# SPEF file it refuses a layout with shorts unless told, and the RC fit leaves the nets with faults out.
proc extract_for_timing {rules} { extract_parasitics -for_timing -ext_model_file $rules }
proc extract_for_spef {rules} { extract_parasitics -ext_model_file $rules -allow_connection_faults }

# REPAIR ON ROUTED WIRES
# Repair on extracted wires, routing again as it goes, then finish_route on the markers left. The rules may
# be a corner's scaled copy.
proc repair_routed {{rules {}}} {
  if {$rules eq ""} { set rules $::kit_platform/rcx_patterns.rules }
  repair_routed_timing -setup_margin 0 -hold_margin $::hold_margin -extract_args [list -ext_model_file $rules]
  puts "route: [finish_route] violations left"
}
