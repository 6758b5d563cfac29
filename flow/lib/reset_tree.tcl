# RESET TREES
# Each reset that logic drives gets a planned buffer tree: the buffers that placement put on it go, its reset pins
# are split by place into groups of reset_tree_fanout, a buffer drives each group from its middle, and so on up
# to the driver. Left to repair, the core reset ran through a chain 20 buffers deep. The tree is kept from later
# repairs like the scan enable tree.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc is_buffer {inst} {
  set liberty [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  expr {$liberty ne "" && [get_property $liberty is_buffer]}
}
proc is_repeater {inst} {
  set liberty [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  expr {$liberty ne "" && ([get_property $liberty is_buffer] || [get_property $liberty is_inverter])}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] } }
  return NULL
}

# Buffers on the resets
array unset buffers
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $reset_pins || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set chain {}
    set inverted 0
    while {[set driver [driver_of $net]] ne "" && [is_repeater $driver]} {
      lappend chain [$driver getName]
      if {![is_buffer $driver]} { set inverted 1 }
      set net [input_net $driver]
      if {$net eq "NULL"} break
    }
    # Ties of flops without a reset keep their cells, and so does a reset behind inverters.
    if {$inverted || ($driver ne "" && [string match *tie* [[$driver getMaster] getName]])} continue
    foreach name $chain { set buffers($name) 1 }
  }
}
set removed [array names buffers]
if {[llength $removed]} { remove_buffers {*}[lmap name $removed { get_full_name [sta::db_to_sta_inst [$block findInst $name]] }] }

# Reset pins by their driver, ties left out
array unset sinks
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $reset_pins || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && ([is_repeater $driver] || [string match *tie* [[$driver getMaster] getName]])} continue
    lappend sinks([[$iterm getNet] getName]) $iterm
  }
}

# Groups by place
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
proc split_groups {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] < [lindex [[$b getInst] getLocation] $axis] ? -1 : 1}
  }} $axis] $iterms]
  # Halves of whole groups, so that no level leaves a small group behind
  set groups [expr {int(ceil([llength $iterms] / double($size)))}]
  set half [expr {int(ceil($groups / 2.0)) * $size}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

set tree_cells {}
foreach root [array names sinks] {
  set loads $sinks($root)
  set level 0
  while {[llength $loads] > $reset_tree_fanout} {
    set next {}
    set index 0
    foreach group [split_groups $loads $reset_tree_fanout] {
      lassign [centre $group] x y
      set name reset_tree_${level}_$index
      regsub -all {[^A-Za-z0-9_]} $root _ tag
      set name ${name}_$tag
      insert_buffer -buffer_cell $reset_tree_cell -load_pins [lmap iterm $group { sta::db_to_sta_pin $iterm }] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
      set inst [driver_of [[lindex $group 0] getNet]]
      set regions [lsort -unique [lmap iterm $group { set region [[$iterm getInst] getRegion]; expr {$region eq "NULL" ? "" : [$region getName]} }]]
      if {[llength $regions] == 1 && $regions ne "{}" && $regions ne ""} { [$block findRegion $regions] addInst $inst }
      lappend tree_cells [get_full_name [sta::db_to_sta_inst $inst]]
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend next $iterm } }
      incr index
    }
    set loads $next
    incr level
  }
  puts "reset tree $root: [llength $sinks($root)] pins, $level levels"
}
puts "reset trees: [llength $removed] buffers taken out, [llength $tree_cells] placed"
set_dont_touch [get_cells $tree_cells]
