# LEAF BALANCE
# The tree builder does not hold its trees to their skew bound across the clock gates, so the leaves that reach
# their registers early get a buffer ahead of them, round by round, until every register and SRAM clock pin of
# a clock lies within the target of its latest one at the slow corner. A leaf gets one only where it lies early
# by half a buffer's delay or more, so that no round puts a pin past the latest. The caller gives the parasitics:
# estimates at the clock tree stage, extraction on the routed block. SRAMs clocked at an offset are left alone.
source [file join [file dirname [file normalize [info script]]] clock_offset.tcl]

proc clock_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set offset_pins [offset_pin_names]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [sta::db_to_sta_inst $inst] -filter "direction == input"] {
      if {[get_name $pin] ne $::macro_clock_pin || [get_full_name $pin] in $offset_pins} continue
      with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
      if {[string first "([get_name $clock] ^)" $text] >= 0} { lappend pins $pin }
    }
  }
  if {![llength $offset_pins]} { return $pins }
  return [lmap pin $pins { if {[get_full_name $pin] in $offset_pins} continue; set pin }]
}

# Leaves whose pins lie early of the latest arrival, theirs or the one given, by more than the target and half
# a buffer get one buffer, the balance cell or the one given with its delay.
proc pad_early_leaves {arrivals target {latest ""} {cell ""} {step ""}} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set inserted {}
  if {$latest eq ""} { set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 1 }]] }
  if {$cell eq ""} { set cell $::clock_balance_cell }
  if {$step eq ""} { set step $::clock_balance_step }
  array unset leaf
  foreach entry $arrivals {
    lassign $entry pin late
    if {$late < $latest - $target - $step / 2} {
      lappend leaf([get_full_name [get_nets -of_objects $pin]]) $pin
    }
  }
  # Where the block joins its spare flops to existing leaves, a spare flop moves with its leaf and is never
  # padded on its own, so that no buffer serves a spare flop alone and no leaf keeps a buffer among its loads.
  if {[info exists ::spare_clock_join] && $::spare_clock_join} {
    foreach net [array names leaf] {
      set own [lmap pin $leaf($net) { expr {[string match spare_* [get_name [get_cells -of_objects $pin]]] ? [continue] : $pin} }]
      if {![llength $own]} {
        unset leaf($net)
        continue
      }
      foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $own 0]] -filter "direction == input"] {
        if {[string match spare_* [get_name [get_cells -of_objects $pin]]] && $pin ni $leaf($net)} { lappend leaf($net) $pin }
      }
    }
  }
  foreach net [array names leaf] {
    set x 0.0
    set y 0.0
    set regions {}
    foreach pin $leaf($net) {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] pin_x pin_y
      if {[info exists ::balance_at_pins] && $::balance_at_pins} { lassign [[sta::sta_to_db_pin $pin] getAvgXY] located pin_x pin_y }
      set x [expr {$x + $pin_x / $dbu / [llength $leaf($net)]}]
      set y [expr {$y + $pin_y / $dbu / [llength $leaf($net)]}]
      lappend regions [expr {[$inst getRegion] eq "NULL" ? "" : [[$inst getRegion] getName]}]
    }
    # A sink under dont_touch, such as a spare flop, refuses a buffer, so its mark is lifted for the insertion.
    set frozen [lmap pin $leaf($net) { set inst [get_cells -of_objects $pin]; expr {[[sta::sta_to_db_inst $inst] isDoNotTouch] ? $inst : [continue]} }]
    if {[llength $frozen]} { unset_dont_touch $frozen }
    set name clock_balance_[incr ::balance_buffers]
    insert_buffer -buffer_cell $cell -load_pins $leaf($net) -buffer_name $name -net_name $name \
      -location [list $x $y]
    if {[llength $frozen]} { set_dont_touch $frozen }
    set driver [sta::sta_to_db_inst [[get_pins -of_objects [get_nets -of_objects [lindex $leaf($net) 0]] \
      -filter "direction == output"] instance]]
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1 && $regions ni {"" "{}"}} { [[ord::get_db_block] findRegion $regions] addInst $driver }
    lappend inserted $driver
  }
  return $inserted
}

proc balance_clock_leaves {target rounds update} {
  set inserted {}
  for {set round 0} {$round < $rounds} {incr round} {
    eval $update
    set added 0
    foreach clock [all_clocks] {
      set arrivals {}
      foreach pin [clock_sinks $clock] {
        with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
        if {[regexp "\\([get_name $clock] \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { lappend arrivals [list $pin $late] }
      }
      if {![llength $arrivals]} continue
      set padded [pad_early_leaves $arrivals $target]
      set inserted [concat $inserted $padded]
      incr added [llength $padded]
    }
    if {$added == 0} break
  }
  puts "clock balance: [llength $inserted] buffers in $round rounds"
  return $inserted
}
