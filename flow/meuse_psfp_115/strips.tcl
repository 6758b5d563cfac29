set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# STRIPS BY NAME
array unset found
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [get_full_name [sta::db_to_sta_inst $inst]]
  foreach {strip pattern} $strips {
    if {[string match $pattern $name]} { lappend found($strip) $inst }
  }
}
foreach {strip pattern} $strips {
  if {![info exists found($strip)] || [llength $found($strip)] != 1} {
    error "strip $strip: pattern $pattern must match exactly one macro"
  }
  set strip_macro($strip) [lindex $found($strip) 0]
}

# CHANNELS BETWEEN PLACED STRIPS
# A channel runs from the pin edge of its upper strip down to the pin edge of the lower one, or to the core's
# south edge, across the width of the column.
if {[$strip_macro([lindex $strips 0]) isPlaced]} {
  foreach {channel members nominal} $channels {
    lassign $members upper lower
    set top [[$strip_macro($upper) getBBox] yMin]
    set bottom [expr {$lower eq "" ? [$core yMin] : [[$strip_macro($lower) getBBox] yMax]}]
    set channel_box($channel) [list [[$strip_macro($upper) getBBox] xMin] $bottom [[$strip_macro($upper) getBBox] xMax] $top]
  }
}
