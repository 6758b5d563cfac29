# SPARE FLOP CLOCKS
# Where the block sets spare_clock_join, the spare flops are no sinks of the tree builder, which gave most of
# them a leaf and a balance buffer of their own. Their clock pins leave clk before the trees are built, and each
# is hung afterwards on an existing leaf of ungated clk that takes it within its limits.
proc spare_clock_join_on {} { expr {[info exists ::spare_clock_join] && $::spare_clock_join} }

proc spare_flops {} {
  set masters [dict create]
  dict for {plain twin} $::scan_twins { dict set masters [lindex $twin 0] [lindex $twin 4] }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [dict exists $masters $master]} {
      lappend flops [list $inst [$inst findITerm [dict get $masters $master]]]
    }
  }
  return $flops
}

proc detach_spare_flops {} {
  if {![spare_clock_join_on]} return
  set detached 0
  foreach flop [spare_flops] {
    set clock [lindex $flop 1]
    if {[$clock getNet] eq "NULL"} continue
    $clock disconnect
    incr detached
  }
  puts "spare clock: $detached spare flops left out of the trees"
}

proc pin_distance {a b} {
  lassign [$a getAvgXY] located ax ay
  lassign [$b getAvgXY] located bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Every load of a qualifying leaf is the clock pin of a register: no clock gate, offset stage, balance buffer
# or SRAM. The leaf hangs on clk through buffers alone.
proc spare_leaf_loads {net clock_net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getName] in $::clock_cells} { return {} }
    if {![get_property [sta::db_to_sta_pin $iterm] is_register_clock]} { return {} }
    lappend loads $iterm
  }
  set source $net
  while {[set driver [$source getFirstDriverInst]] ne "NULL"} {
    set liberty [lindex [get_lib_cells -quiet [[$driver getMaster] getName]] 0]
    if {$liberty eq "" || ![get_property $liberty is_buffer]} { return {} }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
    set source [$input getNet]
  }
  if {$source ne $clock_net} { return {} }
  return $loads
}

# Largest slew at the leaf's pins and whether the net keeps Liberty's slew, load and fanout limits, on the
# estimates as they stand.
proc spare_leaf_electrical {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets [sta::db_to_sta_net $net]]
  }
  list $slew [expr {[string first VIOLATED $text] < 0}]
}

# A leaf whose slew a join breaks first takes a stronger driver of the clock buffers, as long as its own
# registers stay inside the window; only then does its farthest new flop try another leaf.
proc stronger_leaf_driver {net loads latest} {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} { return 0 }
  set cell [sta::db_to_sta_inst $driver]
  set original [[$driver getMaster] getName]
  set index [lsearch -exact $::spare_clock_drivers $original]
  if {$index < 0} { return 0 }
  foreach stronger [lrange $::spare_clock_drivers [expr {$index + 1}] end] {
    replace_cell $cell [lindex [get_lib_cells $stronger] 0]
    estimate_parasitics -placement
    lassign [spare_leaf_electrical $net] slew within
    set early [tcl::mathfunc::min {*}[lmap iterm $loads { slow_arrival [sta::db_to_sta_pin $iterm] }]]
    if {$within && $slew <= $::clock_max_slew && $latest - $early <= $::spare_clock_window} {
      puts [format "spare clock: %s driven by %s for %s, %.3f ns of slew, leaf at %.3f ns" [$net getName] $stronger $original $slew $early]
      incr ::spare_clock_resized
      return 1
    }
  }
  replace_cell $cell [lindex [get_lib_cells $original] 0]
  estimate_parasitics -placement
  return 0
}

proc join_spare_flops {} {
  if {![spare_clock_join_on]} return
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set clock_net [[$block findBTerm $::clock_root] getNet]
  set ::spare_clock_resized 0
  estimate_parasitics -placement

  # LEAVES
  set arrival [dict create]
  foreach pin [clock_sinks [get_clocks $::clock_root]] { dict set arrival [get_full_name $pin] [slow_arrival $pin] }
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set leaves [dict create]
  set rejected [dict create loads 0 window 0 limits 0]
  set seen [dict create]
  foreach pin [all_registers -clock [get_clocks $::clock_root] -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads [spare_leaf_loads $net $clock_net]
    if {![llength $loads]} {
      dict incr rejected loads
      continue
    }
    set names [lmap iterm $loads { get_full_name [sta::db_to_sta_pin $iterm] }]
    if {[llength [lmap name $names { expr {[dict exists $arrival $name] ? [continue] : $name} }]]} {
      dict incr rejected loads
      continue
    }
    set early [tcl::mathfunc::min {*}[lmap name $names { dict get $arrival $name }]]
    if {$latest - $early > $::spare_clock_window} {
      dict incr rejected window
      continue
    }
    lassign [spare_leaf_electrical $net] slew within
    if {!$within || $slew > $::clock_max_slew} {
      dict incr rejected limits
      continue
    }
    dict set leaves [$net getName] [list $net $loads $early]
  }
  puts [format "spare clock: %d leaves of %s qualify, %d have other loads or a gate, %d lie outside the window, %d are at a limit; latest sink %.3f ns at slow" \
    [dict size $leaves] $::clock_root [dict get $rejected loads] [dict get $rejected window] [dict get $rejected limits] $latest]

  # JOINS
  # The nearest pairs of flop and leaf with room are taken first, measured to the leaf's nearest sink. The
  # estimates are made again after each round, and where a leaf then breaks the slew limit its farthest new flop
  # tries another leaf.
  set flops [spare_flops]
  set refused [dict create]
  set joined [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set fanout [dict create]
    dict for {name leaf} $leaves { dict set fanout $name [llength [lindex $leaf 1]] }
    dict for {flop entry} $joined { dict incr fanout [lindex $entry 0] }
    set pairs {}
    foreach flop $flops {
      lassign $flop inst clock
      if {[dict exists $joined [$inst getName]]} continue
      dict for {name leaf} $leaves {
        if {[dict exists $refused "[$inst getName] $name"]} continue
        set distance [tcl::mathfunc::min {*}[lmap iterm [lindex $leaf 1] { pin_distance $clock $iterm }]]
        lappend pairs [list $distance $name $inst $clock]
      }
    }
    set changed {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance name inst clock
      if {[dict exists $joined [$inst getName]] || [dict get $fanout $name] >= $::spare_clock_fanout} continue
      set cell [sta::db_to_sta_inst $inst]
      unset_dont_touch $cell
      $clock connect [lindex [dict get $leaves $name] 0]
      set_dont_touch $cell
      dict incr fanout $name
      dict set joined [$inst getName] [list $name [expr {$distance / $dbu}] $inst $clock]
      lappend changed $name
    }
    if {![llength $changed]} break
    estimate_parasitics -placement
    set failed 0
    foreach name [lsort -unique $changed] {
      set net [lindex [dict get $leaves $name] 0]
      lassign [spare_leaf_electrical $net] slew within
      if {$within && $slew <= $::clock_max_slew} continue
      if {[stronger_leaf_driver $net [lindex [dict get $leaves $name] 1] $latest]} continue
      set farthest {}
      dict for {flop entry} $joined {
        if {[lindex $entry 0] eq $name && (![llength $farthest] || [lindex $entry 1] > [lindex $farthest 1])} {
          set farthest [list $flop [lindex $entry 1]]
        }
      }
      lassign $farthest flop distance
      lassign [dict get $joined $flop] leaf distance inst clock
      set cell [sta::db_to_sta_inst $inst]
      unset_dont_touch $cell
      $clock disconnect
      set_dont_touch $cell
      dict set refused "$flop $name" 1
      dict unset joined $flop
      incr failed
      puts [format "spare clock, round %d: %s at %.3f ns of slew, %s (%.1f um) tries another leaf" $round $name $slew $flop $distance]
    }
    if {!$failed} break
    estimate_parasitics -placement
  }

  # SUMMARY
  set within 0
  set beyond 0
  set wire 0.0
  set worst 0.0
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {![dict exists $joined $name]} {
      set nearest {}
      dict for {leaf entry} $leaves {
        set distance [tcl::mathfunc::min {*}[lmap iterm [lindex $entry 1] { pin_distance [lindex $flop 1] $iterm }]]
        if {![llength $nearest] || $distance < [lindex $nearest 1]} { set nearest [list $leaf $distance] }
      }
      puts [format "spare clock: %s joins no leaf, the nearest that qualified is %s at %.1f um" $name {*}[expr {[llength $nearest] ? [list [lindex $nearest 0] [expr {[lindex $nearest 1] / $dbu}]] : {none 0}}]]
      continue
    }
    lassign [dict get $joined $name] leaf distance
    lassign [dict get $leaves $leaf] net loads early
    puts [format "spare clock: %s on %s, %.1f um from its nearest sink, leaf at %.3f ns at slow, fanout %d" \
      $name $leaf $distance $early [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]]
    if {$distance <= $::spare_clock_reach} { incr within } else { incr beyond }
    set wire [expr {$wire + $distance}]
    set worst [expr {max($worst, $distance)}]
  }
  set unjoined [expr {[llength $flops] - $within - $beyond}]
  puts [format "spare clock: %d joined within %.0f um, %d beyond, %d unjoined, wire %.1f um, worst %.1f um, %d leaf drivers stronger" \
    $within $::spare_clock_reach $beyond $unjoined $wire $worst $::spare_clock_resized]
  if {$unjoined} { error "spare clock: $unjoined spare flops join no leaf" }
}

# SPARE LEAVES ON THE EXTRACTED TREE
# Routing moves the latest sink later than the tree stage's estimates did, and a leaf that took a spare flop can
# then lie more than the window early. Such a leaf gets a balance buffer ahead of it, registers and spare flops
# together, and a second one where the first left it early; no spare flop is padded alone. The new leaf nets are
# timed without wires until they are extracted again.
proc pad_spare_leaves {window {rounds 2}} {
  if {![spare_clock_join_on]} { return {} }
  set latest [tcl::mathfunc::max {*}[lmap pin [clock_sinks [get_clocks $::clock_root]] { slow_arrival $pin }]]
  set padded {}
  for {set round 0} {$round < $rounds} {incr round} {
    set seen [dict create]
    set added 0
    foreach flop [spare_flops] {
      set net [[lindex $flop 1] getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set arrivals {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::db_to_sta_pin $iterm]
        lappend arrivals [list $pin [slow_arrival $pin]]
      }
      # The new buffer drives the leaf's join wires, so it takes the leaf driver's cell where the join grew it.
      set cell ""
      set driver [$net getFirstDriverInst]
      if {$driver ne "NULL" && [lsearch -exact [lrange $::spare_clock_drivers 1 end] [[$driver getMaster] getName]] >= 0} {
        set cell [[$driver getMaster] getName]
      }
      set inserted [pad_early_leaves $arrivals [expr {$window - $::clock_balance_step / 2}] $latest $cell]
      set padded [concat $padded $inserted]
      incr added [llength $inserted]
    }
    puts [format "spare clock: round %d on the extracted tree, latest sink %.3f ns, %d of %d leaves of spare flops padded" \
      $round $latest $added [dict size $seen]]
    if {!$added} break
  }
  return $padded
}
