# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_cells [dict create]
dict for {plain twin} $scan_twins { dict set scan_cells [lindex $twin 0] [lrange $twin 1 end] }

array unset flops
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_cells $master]} continue
  set clock_pin [lindex [dict get $scan_cells $master] 3]
  set clocks [get_property [sta::db_to_sta_pin [$inst findITerm $clock_pin]] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks, so it fits no chain"
  }
  lappend flops([get_name [lindex $clocks 0]]) $inst
}

# ORDER ALONG THE DIE
# Flops are ordered along a Hilbert curve over the die, so that each chain is a compact run of neighbours.
proc hilbert_index {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 12

# STITCHING
set chain 0
foreach {clock count} $scan_chains {
  if {![info exists flops($clock)]} { error "no scan flop is clocked by $clock" }
  set ranked {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    set cell_x [expr {int(double($x) / $span * ((1 << $order) - 1))}]
    set cell_y [expr {int(double($y) / $span * ((1 << $order) - 1))}]
    lappend ranked [list [hilbert_index $cell_x $cell_y $order] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
  set total [llength $ordered]

  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # A chain never ends on the first stage of a synchronizer, so such a flop gives the last place to the
    # nearest ordinary flop before it.
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      set name [get_full_name [sta::db_to_sta_inst [lindex $members $last]]]
      set first_stage 0
      foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $name]} { set first_stage 1 }
      }
      if {!$first_stage} break
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach inst $members {
      lassign [dict get $scan_cells [[$inst getMaster] getName]] scan_input scan_enable scan_output
      [$inst findITerm $scan_input] connect $previous
      set output [$inst findITerm $scan_output]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$block makeNewNetName]]
      }
      set previous [$output getNet]
    }

    # The chain end reaches scan_out only while scan_en is high, so scan_out stays low in functional operation.
    set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
      if {[$iterm isOutputSignal]} { $iterm connect $port_net }
    }
    [lindex $inputs 0] connect $previous
    [lindex $inputs 1] connect $enable_net
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED

    puts "scan: chain $chain on $clock, [llength $members] flops, ends at [get_full_name [sta::db_to_sta_inst [lindex $members end]]]"
    incr chain
  }
}
