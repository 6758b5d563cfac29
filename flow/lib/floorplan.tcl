set flow_lib [file dirname [file normalize [info script]]]
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
source $flow_lib/views.tcl

read_verilog $build_dir/1_synth.v
link_design $design

set ::scan_controls_free 1
read_sdc $sdc_func
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# CORE SIZE
# The core holds the macros and the cells as they will be once every flop is a scan flop.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set scan [[ord::get_db] findMaster [lindex [dict get $scan_twins [$master getName]] 0]]
    set scan_growth [expr {$scan_growth + [$scan getWidth] * [$scan getHeight] / $dbu / $dbu - $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit_site] ne "NULL"} { set site [$lib findSite $kit_site] }
}
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_aspect * $core_width / $row_height) * $row_height}]
}
puts [format "core: %.2f x %.2f um, cells %.0f um2 (scan adds %.0f), macros %.0f um2" \
  $core_width $core_height $cell_area $scan_growth $macro_area]

lassign $core_margin margin_x margin_y
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_lib/tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# MACROS
source $block_dir/floorplan.tcl

# PINS
source $block_dir/pins.tcl

# SCAN FLOPS
source $flow_lib/scan_swap.tcl

# REGIONS
source $block_dir/regions.tcl

# POWER GRID
source $block_dir/grid.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
