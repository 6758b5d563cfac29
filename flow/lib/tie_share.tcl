# TIE SHARING
# Repair gives every constant pin a tie cell of its own: the SRAMs' mask, BIST and delay pins and the reset
# pins of the flops that have no reset. Pins of one kind along one macro's pin edge share a tie cell instead: up
# to tie_group_size pins, within tie_group_span of the group's first, with the tie at the middle of its pins.
# The flops' pins lie all over the core, so each kind has one tie for them and a planned buffer tree under it
# (reset_tree.tcl's grouping), as the synthesized netlist had; its upper levels span the core and take stronger
# cells, or their slew broke the limit. Ports keep the tie they have.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set span [expr {round($tie_group_span * $dbu)}]

# PINS BY KIND AND MACRO
array unset owned
array unset logic_pins
set old_ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *tiehi* $master] && ![string match *tielo* $master]} continue
  # Spare clusters keep their own ties.
  if {[$inst isDoNotTouch]} continue
  lappend old_ties $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] located x y
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend owned($master,[[$load getInst] getName]) [list $x $y $load]
      } else {
        lappend logic_pins($master) $load
      }
    }
  }
}

# GROUPS ALONG THE PIN EDGE
# Pins are taken in order of x, and each group gets a new tie cell on a net of its own.
set groups 0
set pins 0
set shared_nets {}
foreach key [lsort [array names owned]] {
  lassign [split $key ,] master owner
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $owned($key)]]
  set group_list {}
  set group {}
  foreach entry $loads {
    lassign $entry x y
    if {[llength $group]} {
      lassign [lindex $group 0] x0 y0
      if {[llength $group] >= $tie_group_size || abs($x - $x0) + abs($y - $y0) > $span} {
        lappend group_list $group
        set group {}
      }
    }
    lappend group $entry
  }
  if {[llength $group]} { lappend group_list $group }

  set tie_master [[ord::get_db] findMaster $master]
  set output_pin ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { set output_pin [$mterm getName] }
  }
  foreach group $group_list {
    set name tie_share_$groups
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block tie_net_$groups]
    [$tie findITerm $output_pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y load
      incr sum_x $x
      incr sum_y $y
      $load disconnect
      $load connect $net
      incr pins
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    lappend shared_nets tie_net_$groups
    incr groups
  }
}

# TREES UNDER ONE TIE
set tree_cells {}
foreach master [lsort [array names logic_pins]] {
  set tie_master [[ord::get_db] findMaster $master]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { set output_pin [$mterm getName] }
  }
  set name tie_share_$groups
  set tie [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block tie_net_$groups]
  [$tie findITerm $output_pin] connect $net
  foreach load $logic_pins($master) {
    $load disconnect
    $load connect $net
    incr pins
  }
  lassign [centre $logic_pins($master)] x y
  $tie setLocation [expr {round($x)}] [expr {round($y)}]
  $tie setPlacementStatus PLACED
  lappend shared_nets tie_net_$groups
  incr groups
  set loads $logic_pins($master)
  set level 0
  while {[llength $loads] > $tie_group_size} {
    set next {}
    set index 0
    foreach group [split_groups $loads $tie_group_size] {
      lassign [centre $group] x y
      set buffer tie_tree_${master}_${level}_$index
      set cell [lindex $tie_tree_cells [expr {min($level, [llength $tie_tree_cells] - 1)}]]
      insert_buffer -buffer_cell $cell -load_pins [lmap iterm $group { sta::db_to_sta_pin $iterm }] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $buffer -net_name $buffer
      set inst [driver_of [[lindex $group 0] getNet]]
      lappend tree_cells [get_full_name [sta::db_to_sta_inst $inst]]
      lappend shared_nets [get_full_name [sta::db_to_sta_net [[lindex $group 0] getNet]]]
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend next $iterm } }
      incr index
    }
    set loads $next
    incr level
  }
  puts "ties: [llength $logic_pins($master)] flop pins under one $master, [llength $tree_cells] buffers in $level levels"
}

# TIES LEFT WITHOUT LOADS
set removed 0
foreach inst $old_ties {
  set loads 0
  set net NULL
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [expr {[llength [$net getBTerms]] + [llength [lmap it [$net getITerms] { expr {[$it isInputSignal] ? 1 : [continue]} }]]}]
  }
  if {$loads} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  incr removed
}

# Repair would give each pin its own tie again, so the shared nets are kept whole.
set_dont_touch [get_nets $shared_nets]
if {[llength $tree_cells]} { set_dont_touch [get_cells $tree_cells] }
puts "ties: $pins pins share $groups tie cells, $removed tie cells removed"
