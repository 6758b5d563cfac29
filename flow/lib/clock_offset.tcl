# SRAM CLOCK OFFSET
# Where the block's settings list macro_offset_groups, each listed SRAM is clocked a planned time ahead of its
# capture registers. Its clock pin leaves the net before the tree is built, so that the builder neither balances
# it nor pads it, and is hung afterwards on the clock input net of its capture clock gate: the gate and the SRAM
# then share the tree down to that net, and pessimism removal takes back the shared part. Buffers beside the pin
# bring it to the planned offset ahead of the earliest capture register at the slow corner. The capture groups
# are the latest sinks of the tree.
proc offset_groups {} {
  if {![info exists ::macro_offset_groups]} { return {} }
  set block [ord::get_db_block]
  set groups {}
  foreach {macro gate registers} $::macro_offset_groups {
    set macro_inst [$block findInst $macro]
    set gate_inst [$block findInst $gate]
    if {$macro_inst eq "NULL" || $gate_inst eq "NULL"} { error "clock offset: no instance $macro or $gate" }
    set capture [get_pins -quiet $registers]
    if {![llength $capture]} { error "clock offset: no capture register clock pins $registers" }
    lappend groups [list $macro_inst $gate_inst $capture]
  }
  return $groups
}

# The timer's names, since the database escapes the hierarchy dividers of flat names.
proc offset_pin_names {} {
  lmap group [offset_groups] { get_full_name [sta::db_to_sta_pin [[lindex $group 0] findITerm $::macro_clock_pin]] }
}

proc detach_offset_macros {} {
  foreach group [offset_groups] {
    set iterm [[lindex $group 0] findITerm $::macro_clock_pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
}

proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "clock offset: no arrival at [get_full_name $pin]" }
  return $late
}

# The tap is the gate's clock net. Where that net with the SRAMs planned on it would pass the fanout limit of 8, a buffer beside the gate takes the gate's clock pin and the SRAM hangs on its output. A tap
# one level up instead brought a clock wire from the west region through the mouth's band and overflowed it.
proc offset_tap {gate {planned 0}} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  if {[llength [lmap sink [$net getITerms] { if {![$sink isInputSignal]} continue; set sink }]] + $planned < 8} { return $net }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$gate getLocation] x y
  set name clock_tap_[incr ::offset_buffers]
  insert_buffer -buffer_cell $::clock_balance_cell -load_pins [list [sta::db_to_sta_pin $clock_pin]] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
  set buffer [[$clock_pin getNet] getFirstDriverInst]
  if {[$gate getRegion] ne "NULL"} { [$gate getRegion] addInst $buffer }
  return [$clock_pin getNet]
}

# A buffer ahead of the SRAM's clock pin joins the gate's region, or the legalizer moves it out of the channel.
proc offset_buffer {iterm gate} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$iterm getAvgXY] located x y
  set name clock_offset_[incr ::offset_buffers]
  insert_buffer -buffer_cell $::macro_offset_cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
  set buffer [[$iterm getNet] getFirstDriverInst]
  if {[$gate getRegion] ne "NULL"} { [$gate getRegion] addInst $buffer }
  return $buffer
}

# The first call hangs each detached pin on its gate's clock net behind one buffer; every call then adds a
# buffer ahead of a pin that lies early of its target by more than half the delay of one.
proc place_offset_macros {offset rounds update} {
  if {![llength [offset_groups]]} { return {} }
  set inserted {}
  array unset planned
  foreach group [offset_groups] {
    set gate [lindex $group 1]
    set before [[$gate findITerm CLK] getNet]
    if {![info exists planned($before)]} { set planned($before) 0 }
    set tap [offset_tap $gate $planned($before)]
    if {$tap ne $before} {
      lappend inserted [$tap getFirstDriverInst]
    } else {
      incr planned($before)
    }
  }

  # Where the block sets macro_offset_pins_first, each SRAM hangs on its tap behind one buffer before the groups
  # are padded. Its first stage lies beside the SRAM, up to 500 um from the gate, and that wire on the tap made
  # the state group 0.25 ns later once it was hung only after the padding.
  if {[info exists ::macro_offset_pins_first] && $::macro_offset_pins_first} {
    foreach group [offset_groups] {
      lassign $group macro gate capture
      set iterm [$macro findITerm $::macro_clock_pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [[$gate findITerm CLK] getNet]
        lappend inserted [offset_buffer $iterm $gate]
      }
    }
  }

  # CAPTURE GROUPS
  # Each group is brought within macro_group_skew of the latest sink of the clock, as the tree stands before,
  # so that the SRAM's lead over every sink of the tree is the offset and that spread alone. With the target at
  # half a buffer's delay or more, no padded leaf passes that latest sink.
  eval $update
  set latest [tcl::mathfunc::max {*}[lmap pin [clock_sinks [get_clocks clk]] { slow_arrival $pin }]]
  for {set round 0} {$round < $rounds} {incr round} {
    if {$round > 0} { eval $update }
    set padded {}
    foreach group [offset_groups] {
      set arrivals [lmap register [lindex $group 2] { list $register [slow_arrival $register] }]
      set group_padded [pad_early_leaves $arrivals $::macro_group_skew $latest]
      set lates [lmap entry $arrivals { lindex $entry 1 }]
      puts [format "clock offset, round %d: group of %s from %.3f to %.3f ns, latest sink %.3f, %d leaves padded" $round \
        [get_full_name [sta::db_to_sta_inst [lindex $group 0]]] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] $latest [llength $group_padded]]
      set padded [concat $padded $group_padded]
    }
    if {![llength $padded]} break
    set inserted [concat $inserted $padded]
  }

  # SRAM CLOCK PINS
  foreach group [offset_groups] {
    lassign $group macro gate capture
    set iterm [$macro findITerm $::macro_clock_pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [[$gate findITerm CLK] getNet]
      lappend inserted [offset_buffer $iterm $gate]
    }
  }
  for {set round 0} {$round < 2 * $rounds} {incr round} {
    eval $update
    set changes 0
    foreach group [offset_groups] {
      lassign $group macro gate capture
      set iterm [$macro findITerm $::macro_clock_pin]
      set pin [sta::db_to_sta_pin $iterm]
      set earliest [tcl::mathfunc::min {*}[lmap register $capture { slow_arrival $register }]]
      set lead [expr {$earliest - [slow_arrival $pin]}]
      puts [format "clock offset, round %d: %s %.3f ns ahead" $round [get_full_name [sta::db_to_sta_inst $macro]] $lead]
      if {$lead <= $offset + $::macro_offset_step / 2} continue
      lappend inserted [offset_buffer $iterm $gate]
      incr changes
    }
    if {$changes == 0} break
  }
  eval $update
  foreach group [offset_groups] {
    lassign $group macro gate capture
    set pin [sta::db_to_sta_pin [$macro findITerm $::macro_clock_pin]]
    set arrivals [lmap register $capture { slow_arrival $register }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "clock offset %s: %.3f ns ahead of the earliest of %d capture registers, which spread %.3f ns" \
      [get_full_name [sta::db_to_sta_inst $macro]] [expr {$earliest - [slow_arrival $pin]}] [llength $arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - $earliest}]]
  }
  puts "clock offset: [llength $inserted] buffers"
  return $inserted
}

# One stage more or less ahead of each SRAM whose offset at the slow corner lies outside the planned one by more
# than half a stage, on the timing as it stands. With a group skew given, each capture group is first padded to
# within it of the latest sink, and a padded register counts one balance step later. A stage goes only where the
# pin's driver is an offset buffer of its own. Returns the nets whose wires no longer fit their pins.
proc trim_offset_macros {offset {group_skew ""} {budget ""}} {
  set changed {}
  set latest [tcl::mathfunc::max {*}[lmap pin [clock_sinks [get_clocks clk]] { slow_arrival $pin }]]
  foreach group [offset_groups] {
    lassign $group macro gate capture
    set iterm [$macro findITerm $::macro_clock_pin]
    set pin [sta::db_to_sta_pin $iterm]
    set sram [slow_arrival $pin]
    set name [get_full_name [sta::db_to_sta_inst $macro]]
    set arrivals [lmap register $capture { list $register [slow_arrival $register] }]
    set lates [lmap entry $arrivals { lindex $entry 1 }]
    if {$group_skew ne ""} {
      set early [expr {$latest - $group_skew - $::clock_balance_step / 2}]
      set padded [pad_early_leaves $arrivals $group_skew $latest]
      foreach buffer $padded {
        foreach buffer_pin [$buffer getITerms] {
          if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] ni {POWER GROUND}} { lappend changed [[$buffer_pin getNet] getName] }
        }
      }
      set lates [lmap late $lates { expr {$late < $early ? $late + $::clock_balance_step : $late} }]
      puts [format "clock offset trim: group of %s %.3f to %.3f ns, latest sink %.3f, %d leaves padded" $name \
        [tcl::mathfunc::min {*}[lmap entry $arrivals { lindex $entry 1 }]] [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 1 }]] $latest [llength $padded]]
    }
    set lead [expr {[tcl::mathfunc::min {*}$lates] - $sram}]
    set net [$iterm getNet]
    set floor [expr {$offset - $::macro_offset_step / 2 + ([info exists ::macro_offset_trim_margin] ? $::macro_offset_trim_margin : 0)}]

    # A stage is added only where the offset stays at the planned one or above with it. The padded leaves and
    # the new stage are known here to about 0.02 ns, and one added at 0.418 ns left the config SRAM at 0.298.
    # With a budget given, a stage is added only where the SRAM leads the latest sink by more than the budget,
    # because a stage added after the global route costs its reads up to 0.15 ns that no margin of that stage
    # covers (the recovery table's captures, record Release 1.4).
    set driver [$net getFirstDriverInst]
    set stage $::macro_offset_step
    if {$driver ne "NULL" && [[$driver getMaster] getName] eq $::macro_offset_cell} {
      set stage [expr {$sram - [slow_arrival [sta::db_to_sta_pin [$driver findITerm A]]]}]
    }
    set over_budget [expr {$budget eq "" || $latest - $sram > $budget}]
    if {$over_budget && $lead > $offset + $::macro_offset_step / 2 && $lead - $stage >= $offset} {
      # The stage joins the region of the one it follows, since a gate outside the channels has none to give.
      set region [$driver getRegion]
      set buffer [offset_buffer $iterm $gate]
      if {[$buffer getRegion] eq "NULL" && $region ne "NULL"} { $region addInst $buffer }
      lappend changed [$net getName] [[$iterm getNet] getName]
      puts [format "clock offset trim: %s %.3f ns ahead, %s added" $name $lead [$buffer getName]]
    } elseif {$lead < $floor} {
      set buffer $driver
      set loads [lmap sink [$net getITerms] { if {![$sink isInputSignal]} continue; set sink }]
      if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $::macro_offset_cell || [llength $loads] != 1} {
        puts [format "clock offset trim: %s %.3f ns ahead, no stage of its own to take out" $name $lead]
        continue
      }
      set input [$buffer findITerm A]
      set upstream [$input getNet]
      set buffer_name [$buffer getName]
      $iterm disconnect
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $iterm connect $upstream
      lappend changed [$upstream getName]
      puts [format "clock offset trim: %s %.3f ns ahead, %s taken out" $name $lead $buffer_name]
    } else {
      puts [format "clock offset trim: %s %.3f ns ahead" $name $lead]
    }
  }
  return $changed
}
