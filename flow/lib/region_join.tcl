# REGION MEMBERS FROM REPAIR
# The legalizer keeps every cell that is not a member out of a region's rows. Tie cells and buffers that the
# repairs put inside a region, over the macros beside it or east of it, therefore join the region nearest to
# them in y. East of a region lie only ports, whose buffers would otherwise be legalized west of the column:
# 65 of the result's output buffers stood 900 um from their ports.
set block [ord::get_db_block]
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend boxes [list $region $box] }
}
array unset joined
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set nearest ""
  set distance $region_reach
  foreach entry $boxes {
    lassign $entry region box
    if {[$bbox xMax] < [$box xMin]} continue
    set away [expr {max(0, [$box yMin] - $y, $y - [$box yMax]) / double([$block getDbUnitsPerMicron])}]
    if {$away <= $distance} {
      set nearest $region
      set distance $away
    }
  }
  if {$nearest ne ""} {
    $nearest addInst $inst
    incr joined([$nearest getName])
  }
}
foreach name [lsort [array names joined]] { puts "region $name: $joined($name) repair cells joined" }
