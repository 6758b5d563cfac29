# Way 1 stands R0 in its own place, like the strip above it, so its pins face away from channel S01.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_stream_lookup*way*1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$corner
  }
}
