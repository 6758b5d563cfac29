# STEPS THAT TOOLS RUN THEIR OWN WAY
# OpenROAD's forms. The layout tool's hook of steps may replace them.
proc build_clock_trees {} { clock_tree_synthesis }
proc extract_for_timing {rules} { extract_parasitics -ext_model_file $rules }
proc extract_for_spef {rules} { extract_parasitics -ext_model_file $rules }
proc repair_routed {{rules {}}} {}

if {[info exists ::env(LAYOUT_STEPS)]} { source $::env(LAYOUT_STEPS) }
