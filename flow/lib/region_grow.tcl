# LOGIC BETWEEN REGION MEMBERS
# The legalizer keeps non-members out of a region's rows, so logic that only members drive, or that only
# members load, would crowd the region's mouth and every net of it would cross there. Such cells join the
# region, cone by cone, until the region's cells fill region_fill of its area.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set skipped_pins {}
dict for {plain twin} $scan_twins {
  lassign $twin scan_master scan_input scan_enable scan_output clock_pin
  lappend skipped_pins $scan_input $scan_enable $clock_pin
}
set skipped_pins [lsort -unique $skipped_pins]

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

array unset room
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set room([$region getName]) [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu * $region_fill}]
  foreach inst [$region getRegionInsts] {
    set room([$region getName]) [expr {$room([$region getName]) - [cell_area $inst]}]
  }
}

# The region of an instance, "" for none, "-" for what never joins (ports, macros, clock gates).
proc region_of {inst} {
  if {[[$inst getMaster] isBlock]} { return - }
  set region [$inst getRegion]
  expr {$region eq "NULL" ? "" : [$region getName]}
}

# Channels whose registers are read only in the west region take no logic.
set closed_regions [expr {[info exists closed_channels] ? $closed_channels : {}}]
array unset joined
array unset grown
for {set round 0} {$round < 40} {incr round} {
  set changes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$master getName] eq $clock_gate_cell} continue
    set fanin {}
    set fanout {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $skipped_pins} continue
      if {[$iterm isInputSignal]} {
        if {[llength [$net getBTerms]]} { lappend fanin - }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend fanin [region_of [$other getInst]] }
        }
      } elseif {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]]} { lappend fanout - }
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [$other getInst] ne $inst} { lappend fanout [region_of [$other getInst]] }
        }
      }
    }
    set target ""
    foreach side [list $fanin $fanout] {
      set regions [lsort -unique $side]
      if {[llength $regions] == 1 && [lindex $regions 0] ni {"" -}} { set target [lindex $regions 0] }
    }
    if {$target eq "" || $target in $closed_regions || $room($target) < [cell_area $inst]} continue
    [$block findRegion $target] addInst $inst
    set grown([$inst getName]) 1
    set room($target) [expr {$room($target) - [cell_area $inst]}]
    incr joined($target)
    incr changes
  }
  if {$changes == 0} break
}
foreach name [lsort [array names joined]] { puts "region $name: $joined($name) cells of logic joined in $round rounds" }

# MOUTH CROSSINGS
# A joined cell that puts more nets on the mouth than it takes off leaves its region again, until none does. Copies
# of a capture register's output that fan out of the channel were the most: each crossed the mouth beside the
# register's own net.
array unset macro_channel
foreach {channel members nominal} $channels {
  foreach strip $members { set macro_channel([$strip_macro($strip) getName]) $channel }
}
proc side_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [expr {[info exists ::macro_channel([$inst getName])] ? $::macro_channel([$inst getName]) : "-"}]
  }
  set region [$inst getRegion]
  expr {$region eq "NULL" ? "" : [$region getName]}
}
set candidates {}
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    if {[info exists grown([$inst getName])]} { lappend candidates $inst }
  }
}
set evicted 0
for {set round 0} {$round < 20} {incr round} {
  set changes 0
  foreach inst $candidates {
    set region [$inst getRegion]
    if {$region eq "NULL"} continue
    set name [$region getName]
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $skipped_pins} continue
      set sides {}
      if {[llength [$net getBTerms]]} { lappend sides "" }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} { lappend sides [side_of [$other getInst]] }
      }
      if {$name in $sides} { incr inside }
      if {[llength [lsearch -all -exact -not $sides $name]]} { incr outside }
    }
    if {$outside > $inside} {
      $region removeInst $inst
      set room($name) [expr {$room($name) + [cell_area $inst]}]
      incr evicted
      incr changes
    }
  }
  if {$changes == 0} break
}
puts "regions: $evicted joined cells left again in $round rounds"
