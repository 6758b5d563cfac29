set flow_lib [file dirname [file normalize [info script]]]
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
source $flow_lib/margins.tcl
source $flow_lib/views.tcl

read_db $build_dir/2_floorplan.odb
set ::scan_controls_free 1
read_sdc $sdc_func
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# GLOBAL PLACEMENT
# A first pass without timing places the pins next to their cells. Where the block's settings say so, the
# buffers that synthesis chose before any cell had a place are taken out first, and the timed pass only weights
# nets, leaving buffering and sizing to the repairs after it.
# Buffers at ports stay: without them a port's net joins other nets, and the scan chain ends, stitched onto
# the scan_out ports' nets, then drove every SRAM pin that shared their constant.
if {[info exists place_remove_buffers] && $place_remove_buffers} {
  set synthesis_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set liberty [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$liberty eq "" || ![get_property $liberty is_buffer]} continue
    set kept 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      if {[llength [$net getBTerms]]} { set kept 1 }
    }
    if {!$kept} { lappend synthesis_buffers [get_full_name [sta::db_to_sta_inst $inst]] }
  }
  if {[llength $synthesis_buffers]} { remove_buffers {*}$synthesis_buffers }
}
# Slack beyond the stage's margin may be given back for area and power, where the block's settings say so. The
# setting is kept in the database for the later stages.
if {[info exists spend_slack] && $spend_slack} { set_opt_config -spend_slack 1 }
global_placement -skip_io -density $place_density
source $block_dir/pins.tcl
if {[info exists place_timing_repair] && !$place_timing_repair} {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
} else {
  global_placement -timing_driven -density $place_density
}

# SPARE CELLS
# The spare flops join the chains, the reset tree and the scan enable like any flop, so their clusters are placed
# ahead of those steps, where the block's settings list them.
if {[info exists spare_cells]} { source $flow_lib/spares.tcl }

# SCAN CHAINS
source $flow_lib/scan_stitch.tcl

# RESET TREES
source $flow_lib/reset_tree.tcl

# REPAIR
# Each tie cell serves one pin, placed beside it, or where the block's settings give a group size, a group of
# pins along a macro's edge (flow/lib/tie_share.tcl).
foreach tie [get_lib_cells -quiet [list *tiehi *tielo]] {
  foreach port [get_lib_pins -of_objects $tie] { repair_tie_fanout [get_name $tie]/[get_name $port] }
}
if {[info exists tie_group_size]} { source $flow_lib/tie_share.tcl }
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin [expr {[info exists repair_slew_margin] ? $repair_slew_margin : 0}]
repair_timing -setup -setup_margin $margin(place)

# REGIONS
# Tie cells and buffers that the repairs put inside a region join it, since the legalizer keeps every other
# cell out of a region's rows.
source $flow_lib/region_join.tcl

# SUPPLIES
# The chain-end gates, buffers and tie cells added above need their supply pins joined.
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
