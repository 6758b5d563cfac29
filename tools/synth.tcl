set flow_lib flow/lib
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
source $flow_lib/margins.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# Liberty units come from the first file read, so the cells go ahead of the macros.
if {![info exists dont_use_list]} { set dont_use_list cells_dont_use.txt }
set file [open $flow_lib/$dont_use_list]
set dont_use [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
read_liberty -dont_use $dont_use $kit_cell_lib(slow)
foreach macro $macro_masters { read_liberty $kit_macro_lib_dir/${macro}_$kit_macro_corner(slow).lib }

# The technology LEF replaces the libraries' wire load model, which more than doubles an IHP block.
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $macro_masters { read_lef $kit_macro_lef_dir/$macro.lef }

# DESIGN
# Every register of the RTL stays under its own name, so that sign-off can pair registers with the source.
# Modules are optimized across their borders, but each cell keeps the path of its module for the floorplan.
set_flatten_separator /
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
# Assertions are dropped whole. Their covers set a flag, whose write the reader would otherwise refuse to build.
read_rtl -top $design -unit_per_file -ignore_assertions {*}$::env(RTL_FILES)
link_design $design

# Clock gates are instantiated in the RTL, and an always-enabled one would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]

# CONSTRAINTS
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc_func
set_clock_uncertainty -setup [expr {0.25 + $margin(synthesis)}] [all_clocks]

# SYNTHESIS
if {[info exists synthesis_goal]} {
  synthesize -goal $synthesis_goal -stages $build_dir/1_synth_stages
} else {
  synthesize -stages $build_dir/1_synth_stages
}
write_netlist -flat -paths $build_dir/1_synth.v

# REPORTS
set_clock_uncertainty -setup 0.25 [all_clocks]
report_results
report_cell_usage -flat
report_checks -group_path_count 20

# ENDPOINT SLACKS
# Every timed endpoint as synthesis saw it, with its own estimate of the wires, for the stage margin check.
report_checks -group_path_count 100000 -format end > $build_dir/1_synth_endpoints.rpt
set input [open $build_dir/1_synth_endpoints.rpt]
set output [open $build_dir/1_synth_slacks.txt w]
set count 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^Endpoint (\S+), slack ([-0-9.]+)} $line -> name slack]} {
    puts $output "$name $slack"
    incr count
  }
}
close $input
close $output
if {$count == 0} { error "no endpoint slack found in $build_dir/1_synth_endpoints.rpt" }
puts "endpoint slacks: $count"
