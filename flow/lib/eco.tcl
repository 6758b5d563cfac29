set flow_lib [file dirname [file normalize [info script]]]
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
source $flow_lib/clock_balance.tcl

read_db $build_dir/5_2_route.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $flow_lib/rc.tcl
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# STARTING POINT
set block [ord::get_db_block]
array unset before
foreach inst [$block getInsts] { set before([$inst getName]) [[$inst getMaster] getName] }
extract_for_timing $kit_platform/rcx_patterns.rules
foreach corner $view_corners {
  puts "eco, before, $corner: setup [format %.3f [worst_slack -max -scene $corner]] ns, hold [format %.3f [worst_slack -min -scene $corner]] ns"
}

# EDITS
# The block's own edits, on the extracted timing above. Nets whose pins they change lose their wires and are
# routed again.
set touched_nets {}
global_route -start_incremental
source $block_dir/eco.tcl
detailed_placement
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt

# REPAIR ON EXTRACTED WIRES
repair_routed
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt

# CHANGES
set added {}
set resized {}
array unset after
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after($name) [[$inst getMaster] getName]
  if {![info exists before($name)]} {
    lappend added "$name $after($name)"
  } elseif {$before($name) ne $after($name)} {
    lappend resized "$name $before($name) $after($name)"
  }
}
set removed [lmap name [array names before] { if {[info exists after($name)]} continue; set name }]
set report [open $build_dir/reports/5_3_eco_changes.txt w]
puts $report "added [llength $added], removed [llength $removed], resized [llength $resized]"
foreach line [lsort $added] { puts $report "added $line" }
foreach line [lsort $removed] { puts $report "removed $line" }
foreach line [lsort $resized] { puts $report "resized $line" }
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"

extract_for_timing $kit_platform/rcx_patterns.rules
foreach corner $view_corners {
  puts "eco, after, $corner: setup [format %.3f [worst_slack -max -scene $corner]] ns, hold [format %.3f [worst_slack -min -scene $corner]] ns"
}

write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def
write_verilog $build_dir/5_3_eco.v
