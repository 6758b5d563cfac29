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

# GUARDED MOUTHS
# In a channel that the block's settings list in mouth_guarded_channels, a cell joins only if it takes at least as
# many nets off the mouth as it puts on. A macro counts with the channel that its pin edge faces, and a cell on a
# port net always joins, so that port buffers east of a region keep to it.
set guarded_regions [expr {[info exists mouth_guarded_channels] ? $mouth_guarded_channels : {}}]
array unset macro_region
if {[llength $guarded_regions]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach entry $boxes {
      lassign $entry region box
      if {[$macro yMin] == [$box yMax] || [$macro yMax] == [$box yMin]} { set macro_region([$inst getName]) [$region getName] }
    }
  }
}
proc join_side {inst} {
  if {[info exists ::macro_region([$inst getName])]} { return $::macro_region([$inst getName]) }
  set region [$inst getRegion]
  expr {$region eq "NULL" ? "" : [$region getName]}
}
proc mouth_gain {inst region} {
  set inside 0
  set outside 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { return 1 }
    set sides {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lappend sides [join_side [$other getInst]]
    }
    if {$region in $sides} { incr inside }
    if {[llength [lsearch -all -exact -not $sides $region]]} { incr outside }
  }
  expr {$inside >= $outside}
}

array unset joined
array unset kept_out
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
  if {$nearest ne "" && [$nearest getName] in $guarded_regions && ![mouth_gain $inst [$nearest getName]]} {
    incr kept_out([$nearest getName])
    continue
  }
  if {$nearest ne ""} {
    $nearest addInst $inst
    incr joined([$nearest getName])
  }
}
foreach name [lsort [array names joined]] { puts "region $name: $joined($name) repair cells joined" }
foreach name [lsort [array names kept_out]] { puts "region $name: $kept_out($name) cells kept out at the mouth" }
