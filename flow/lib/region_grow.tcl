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

array unset joined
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
    if {$target eq "" || $room($target) < [cell_area $inst]} continue
    [$block findRegion $target] addInst $inst
    set room($target) [expr {$room($target) - [cell_area $inst]}]
    incr joined($target)
    incr changes
  }
  if {$changes == 0} break
}
foreach name [lsort [array names joined]] { puts "region $name: $joined($name) cells of logic joined in $round rounds" }
