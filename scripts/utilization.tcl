set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc square_um {area} { expr {$area / double($::dbu) / double($::dbu)} }

# ROW AREA
# Free area is the area of the rows, which cut_rows has already taken off the strips and keep-outs.
proc row_area {box} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    set width [expr {min([$bbox xMax], [$box xMax]) - max([$bbox xMin], [$box xMin])}]
    set height [expr {min([$bbox yMax], [$box yMax]) - max([$bbox yMin], [$box yMin])}]
    if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
  }
  return [square_um $area]
}

# WHOLE CORE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [square_um [expr {double([$master getWidth]) * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [square_um [expr {double([$core dx]) * [$core dy]}]]
set die [$block getDieArea]

set report [open $build_dir/reports/${stage}_utilization.rpt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cells %.0f um2, macros %.0f um2, core %.0f um2: utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "cells over the rows: %.1f%%" [expr {100 * $cell_area / [row_area $core]}]]
puts $report ""

# CHANNEL REGIONS
puts $report [format "%-8s %10s %10s %8s %10s %8s" region rows_um2 members_um2 members all_um2 density]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members 0.0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    set members [expr {$members + [square_um [expr {double([$master getWidth]) * [$master getHeight]}]]}]
  }
  set inside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set inside [expr {$inside + [square_um [expr {double([$master getWidth]) * [$master getHeight]}]]}]
    }
  }
  set rows [row_area $box]
  puts $report [format "%-8s %10.0f %10.0f %7.1f%% %10.0f %7.1f%%" [$region getName] $rows $members \
    [expr {100 * $members / $rows}] $inside [expr {100 * $inside / $rows}]]
}
close $report
