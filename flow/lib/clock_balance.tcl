# LEAF BALANCE
# The tree builder does not hold its trees to their skew bound across the clock gates, so the leaves that reach
# their registers early get a buffer ahead of them, round by round, until every register of a clock lies within
# clock_skew_target of its latest one at the slow corner. A leaf gets one only where it lies early by half a
# buffer's delay or more, so that no round puts a register past the latest.
set_propagated_clock [all_clocks]
set balance_buffers 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
      if {[regexp "\\([get_name $clock] \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { lappend arrivals [list $pin $late] }
    }
    if {![llength $arrivals]} continue
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 1 }]]
    array unset leaf
    foreach entry $arrivals {
      lassign $entry pin late
      if {$late < $latest - $clock_skew_target - $clock_balance_step / 2} {
        lappend leaf([get_full_name [get_nets -of_objects $pin]]) $pin
      }
    }
    foreach net [array names leaf] {
      set x 0.0
      set y 0.0
      foreach pin $leaf($net) {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x / $dbu / [llength $leaf($net)]}]
        set y [expr {$y + $pin_y / $dbu / [llength $leaf($net)]}]
      }
      set name clock_balance_$balance_buffers
      insert_buffer -buffer_cell $clock_balance_cell -load_pins $leaf($net) -buffer_name $name -net_name $name \
        -location [list $x $y]
      incr balance_buffers
      incr added
    }
  }
  if {$added == 0} break
}
puts "clock balance: $balance_buffers buffers in $round rounds"
