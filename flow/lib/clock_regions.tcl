# CLOCK CELLS IN REGIONS
# The tree builder places its cells outside the regions, whose rows the legalizer keeps for members, so a
# channel's leaf buffer stood at its mouth and drove up to 500 um of wire. A leaf buffer whose registers all lie
# in one region therefore joins it and moves to the middle of them. Buffers above the leaves stay, because moved
# into a channel they took a long wire from the level above and made the latest register 0.5 ns later.
proc join_clock_cells {} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set changes 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getName] ni $::clock_cells} continue
      set liberty [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
      if {$liberty eq "" || !([get_property $liberty is_buffer] || [get_property $liberty is_inverter])} continue
      set output ""
      foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
      if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      set regions {}
      set xs {}
      set ys {}
      set leaf 1
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        if {[[[$sink getInst] getMaster] getName] in $::clock_cells} { set leaf 0 }
        set region [[$sink getInst] getRegion]
        lappend regions [expr {$region eq "NULL" ? "" : [$region getName]}]
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set regions [lsort -unique $regions]
      if {!$leaf || [llength $regions] != 1 || $regions eq "{}" || $regions eq ""} continue
      [$block findRegion [lindex $regions 0]] addInst $inst
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      incr changes
      incr joined
    }
    if {$changes == 0} break
  }
  puts "clock cells: $joined joined the regions of their loads"

  # The builder can legalize a buffer far from its loads when their middle lies over the SRAMs or in a channel:
  # the root of the meter capture branch stood in the column's east corridor 400 um south of its leaves, and the
  # region join then put it in channel R. A buffer that stands more than region_reach from its driver and from
  # the middle of its loads therefore moves to that middle and joins the region that it then stands in. Buffers
  # beside their driver stay, for the reason above.
  set moved 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set changes 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getName] ni $::clock_cells} continue
      set liberty [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
      if {$liberty eq "" || !([get_property $liberty is_buffer] || [get_property $liberty is_inverter])} continue
      set output ""
      foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
      if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      set input ""
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm } }
      if {$input eq "" || [[$input getNet] getFirstDriverInst] eq "NULL"} continue
      set reach [expr {$::region_reach * [$block getDbUnitsPerMicron]}]
      lassign [$inst getLocation] x0 y0
      lassign [[[$input getNet] getFirstDriverInst] getLocation] x y
      set near [expr {hypot($x - $x0, $y - $y0) <= $reach}]
      set xs {}
      set ys {}
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {$near || ![llength $xs]} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {hypot($x - $x0, $y - $y0) <= $reach} continue
      $inst setLocation $x $y
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { $region addInst $inst }
        }
      }
      incr changes
      incr moved
    }
    if {$changes == 0} break
  }
  puts "clock cells: $moved moved to the middle of their loads"
}
