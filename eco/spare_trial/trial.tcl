set flow_lib [file normalize flow/lib]
set block_dir $::env(BLOCK_DIR)
set start_dir $::env(START_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
source $flow_lib/views.tcl

# The change is made without constraints, so that the router times nothing and has no reason to add a cell.
read_db $start_dir/6_final.odb
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $build_dir/reports

# LOOKUPS
proc fail {message} { error "spare trial: $message" }
proc master_of {inst} { [$inst getMaster] getName }
proc pin_of {iterm} { [$iterm getMTerm] getName }
proc um {value} { format %.2f [expr {$value / $::dbu}] }

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc liberty_is {inst property} {
  set cell [lindex [get_lib_cells -quiet [master_of $inst]] 0]
  expr {$cell ne "" && [get_property $cell $property]}
}
proc is_buffer {inst} { liberty_is $inst is_buffer }

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# A net back through buffers and inverters to the first net that neither drives, with the number of cells
# passed and whether they invert
proc tree_root {net} {
  set cells 0
  set inverted 0
  while {$net ne "NULL" && [set driver [$net getFirstDriverInst]] ne "NULL"} {
    if {[liberty_is $driver is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $driver]} {
      break
    }
    set net [input_net $driver]
    incr cells
  }
  list $net $cells $inverted
}

proc same_tree {a b} {
  lassign [tree_root $a] root_a cells_a inverted_a
  lassign [tree_root $b] root_b cells_b inverted_b
  expr {$root_a ne "NULL" && $root_a eq $root_b && $inverted_a == $inverted_b}
}

# The clock of a register or macro, back through the tree and its clock gates to the port
proc clock_port_net {inst} {
  if {[[$inst getMaster] isBlock]} {
    set net [pin_net $inst $::macro_clock_pin]
  } elseif {[dict exists $::twin_pins [master_of $inst]]} {
    set net [pin_net $inst [lindex [dict get $::twin_pins [master_of $inst]] 3]]
  } else {
    return NULL
  }
  while {1} {
    lassign [tree_root $net] net cells inverted
    if {$inverted || $net eq "NULL" || [set driver [$net getFirstDriverInst]] eq "NULL"} { return $net }
    if {[master_of $driver] ne $::clock_gate_cell} { return NULL }
    set net [pin_net $driver CLK]
  }
}

# Every register and macro in the logic ahead of a net runs on the clock port's tree, and no input port
# feeds it. The search stops at 5,000 nets and counts as failed there.
proc fed_from_clock {net} {
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > 5000 || [llength [$net getBTerms]]} { return 0 }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} { return 0 }
    if {[[$driver getMaster] isBlock] || [liberty_is $driver is_sequential]} {
      if {[clock_port_net $driver] ne $::clock_net} { return 0 }
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
    }
  }
  return 1
}

# Tie nets of the spares: driven by the settings' tie cell, named like the cluster's cells
proc tied {net cluster} {
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstDriverInst]
  expr {$driver ne "NULL" && [master_of $driver] eq $::spare_tie_cell && [string match spare_${cluster}_tie_* [$driver getName]]}
}

# A load belongs to the scan chain alone where it is a scan input, or a buffer whose loads all are.
proc scan_only {iterm} {
  if {[pin_of $iterm] eq $::scan_input} { return 1 }
  set inst [$iterm getInst]
  if {![is_buffer $inst]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || ![llength [loads $net]]} { return 0 }
    foreach load [loads $net] { if {![scan_only $load]} { return 0 } }
  }
  return 1
}

# A load that can move reaches no scan input and no port through buffers, and is no macro, clock gate or spare.
proc reaches_scan_or_port {iterm} {
  if {[pin_of $iterm] eq $::scan_input} { return 1 }
  set inst [$iterm getInst]
  if {![is_buffer $inst]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getBTerms]]} { return 1 }
    foreach load [loads [$output getNet]] { if {[reaches_scan_or_port $load]} { return 1 } }
  }
  return 0
}

proc movable {iterm} {
  set inst [$iterm getInst]
  expr {![[$inst getMaster] isBlock] && [master_of $inst] ne $::clock_gate_cell && ![$inst isDoNotTouch]
    && ![string match spare_* [$inst getName]] && ![reaches_scan_or_port $iterm]}
}

# SCAN FLOP PINS
# The spare flop's master is a scan twin of the flow's cell list, which names its scan pins and clock.
set twin_pins [dict create]
dict for {plain twin} $scan_twins { dict set twin_pins [lindex $twin 0] [lrange $twin 1 end] }
set clock_net [[$block findBTerm $clock_root] getNet]

# SPARE CLUSTERS
# Cells are named spare_<cluster>_<cell>_<n>, the cell word being the master's name without kit prefix and
# drive, or tie.
proc cell_word {master} {
  if {[string match *tielo* $master] || [string match *tiehi* $master]} { return tie }
  regsub {^[^_]+_} $master {} word
  regsub {_[0-9]+$} $word {} word
  return $word
}

array unset cluster_cells
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set word [cell_word [master_of $inst]]
  if {![regexp "^spare_(.+)_${word}_\[0-9\]+\$" [$inst getName] -> cluster]} {
    fail "[$inst getName] ([master_of $inst]) does not follow the names of the spare cells"
  }
  lappend cluster_cells($cluster) $inst
}
if {![array size cluster_cells]} { fail "the layout holds no spare cells" }

array unset cluster_centre
foreach cluster [array names cluster_cells] {
  set x 0.0
  set y 0.0
  set count [llength $cluster_cells($cluster)]
  foreach inst $cluster_cells($cluster) {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / $count}]
    set y [expr {$y + $cy / $count}]
  }
  set cluster_centre($cluster) [list $x $y]
}

# A west cluster is usable where its scan flop still takes a tie on D and drives its chain alone, on the
# ungated clock, and its mux has every input tied and no output net. A cluster that an earlier change used
# is passed over.
array unset usable
foreach cluster [lsort -dictionary [array names cluster_cells]] {
  if {![regexp {^w[0-9]+$} $cluster]} continue
  set flops [lmap inst $cluster_cells($cluster) { if {![dict exists $twin_pins [master_of $inst]]} continue; set inst }]
  set muxes [lmap inst $cluster_cells($cluster) { if {![string match sg13g2_mux2_* [master_of $inst]]} continue; set inst }]
  if {[llength $flops] != 1 || [llength $muxes] != 1} {
    puts "spare trial: cluster $cluster has [llength $flops] scan flops and [llength $muxes] muxes, passed over"
    continue
  }
  set flop [lindex $flops 0]
  set mux [lindex $muxes 0]
  lassign [dict get $twin_pins [master_of $flop]] scan_input scan_enable scan_output clock_pin
  set reasons {}
  if {![tied [pin_net $flop D] $cluster]} { lappend reasons "flop D not tied" }
  foreach pin {A0 A1 S} {
    if {![tied [pin_net $mux $pin] $cluster]} { lappend reasons "mux $pin not tied" }
  }
  if {[pin_net $mux X] ne "NULL"} { lappend reasons "mux X in use" }
  set flop_q [pin_net $flop $scan_output]
  if {$flop_q eq "NULL" || [llength [$flop_q getBTerms]] || ![llength [loads $flop_q]]
      || [llength [lmap iterm [loads $flop_q] { if {[scan_only $iterm]} continue; set iterm }]]} {
    lappend reasons "flop $scan_output not on its chain alone"
  }
  lassign [tree_root [pin_net $flop $clock_pin]] root cells inverted
  if {$root ne $clock_net || $cells == 0 || $inverted} { lappend reasons "flop clock not on the ungated $clock_root tree" }
  if {[llength $reasons]} {
    puts "spare trial: cluster $cluster passed over: [join $reasons {, }]"
    continue
  }
  set usable($cluster) [list $flop $mux]
}
if {![array size usable]} { fail "no west cluster has a usable scan flop and mux" }

# REGISTER
# R is the register nearest to a usable spare flop among those whose nearest cluster is that flop's, within
# the spares' reach of its centre. It is a scan flop with a low-active reset on the ungated clock and on the
# spare flop's reset and scan enable trees, with a D net driven by logic and a Q net that has a load to move
# besides its chain.
# The block's registers are the Q-only twin (sg13g2_sdfrbpq), whose Q is that of the spare.
set reach [expr {$spare_reach * $dbu}]
set candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $twin_pins [master_of $inst]] || [$inst findITerm RESET_B] eq "NULL"} continue
  if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
  set point [centre $inst]
  set nearest ""
  foreach cluster [array names cluster_centre] {
    set distance [manhattan $point $cluster_centre($cluster)]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $cluster
      set nearest_distance $distance
    }
  }
  if {![info exists usable($nearest)] || $nearest_distance > $reach} continue
  lassign $usable($nearest) flop mux
  lassign [dict get $twin_pins [master_of $inst]] scan_input scan_enable scan_output clock_pin

  lassign [tree_root [pin_net $inst $clock_pin]] root cells inverted
  if {$root ne $clock_net || $cells == 0 || $inverted} continue
  set reset [pin_net $inst RESET_B]
  if {$reset eq "NULL" || ![same_tree $reset [pin_net $flop RESET_B]]} continue
  if {![same_tree [pin_net $inst $scan_enable] [pin_net $flop $scan_enable]]} continue
  set data [pin_net $inst D]
  if {$data eq "NULL" || [$data isDoNotTouch] || [$data getFirstDriverInst] eq "NULL"} continue
  set output [pin_net $inst $scan_output]
  if {$output eq "NULL" || [$output isDoNotTouch] || $output eq $data} continue
  set functional [lmap iterm [loads $output] { if {[scan_only $iterm]} continue; set iterm }]
  set movable [lmap iterm $functional { if {![movable $iterm]} continue; set iterm }]
  if {![llength $movable]} continue
  lappend candidates [list [manhattan $point [centre $flop]] [$inst getName] $inst $nearest $movable]
}

# A second flop on R's D holds R's value only where D is settled at every edge. A register whose D comes from
# a register through buffers and inverters alone, as in a synchronizer, or from logic fed by another clock or
# by a port, could resolve differently from its copy, so it is passed over.
set best {}
foreach candidate [lsort -real -index 0 [lsort -index 1 $candidates]] {
  set data [pin_net [lindex $candidate 2] D]
  set driver [[lindex [tree_root $data] 0] getFirstDriverInst]
  if {$driver eq "NULL" || [master_of $driver] eq $spare_tie_cell} continue
  if {[[$driver getMaster] isBlock] || [liberty_is $driver is_sequential] || ![fed_from_clock $data]} continue
  set best $candidate
  break
}
if {$best eq ""} { fail "no scan register on the ungated $clock_root tree lies within reach of a usable west cluster" }
lassign $best distance name register cluster movable
lassign $usable($cluster) flop mux
lassign [dict get $twin_pins [master_of $flop]] scan_input scan_enable scan_output clock_pin
set register_d [pin_net $register D]
set register_q [pin_net $register $scan_output]
set flop_q [pin_net $flop $scan_output]
set flop_tie [pin_net $flop D]
set mux_tie [pin_net $mux A0]

# The load nearest to the mux moves.
set mux_point [centre $mux]
set load [lindex [lsort -command {apply {{a b} {
  set da [manhattan [centre [$a getInst]] $::mux_point]
  set db [manhattan [centre [$b getInst]] $::mux_point]
  if {$da != $db} { return [expr {$da < $db ? -1 : 1}] }
  string compare [[$a getInst] getName] [[$b getInst] getName]
}}} $movable] 0]
set load_inst [$load getInst]
set load_pin [pin_of $load]

set output_name [$mux getName]_x
if {[$block findNet $output_name] ne "NULL" || [$block findInst $output_name] ne "NULL"} {
  fail "the name $output_name is taken"
}

puts "spare trial: cluster $cluster at [um [lindex $cluster_centre($cluster) 0]] [um [lindex $cluster_centre($cluster) 1]] um"
puts "spare trial: register [$register getName] ([master_of $register]) [um $distance] um from [$flop getName],\
  the nearest of [llength $candidates] candidates that passes"
puts "spare trial: load [$load_inst getName]/$load_pin ([master_of $load_inst]), [llength [loads $register_q]] loads on [$register_q getName]"

# SNAPSHOT
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

proc wire_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    dict set table [$net getName] [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count]]}]
  }
  return $table
}

set cells_before [cell_table]
set wires_before [wire_table]

# CHANGE
# The spares and their tie nets are under dont_touch, which refuses new connections, so it is lifted for the
# change and set again after it.
global_route -start_incremental
set guarded [list $flop $mux $flop_tie $mux_tie]
foreach object $guarded { $object setDoNotTouch 0 }

proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

move $flop D $register_d
move $mux A0 $flop_q
set mux_output [odb::dbNet_create $block $output_name]
[$mux findITerm X] connect $mux_output
move $load_inst $load_pin $mux_output
foreach object $guarded { $object setDoNotTouch 1 }

set touched_nets [lsort -unique [list $register_d $register_q $flop_q $flop_tie $mux_tie $mux_output]]
set touched_cells [list $register $flop $mux $load_inst]

# ROUTE
# The router may stop with DRT-1231 on wires of untouched nets next to the change; those nets lose their
# wires as well and the route runs again.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set cleared {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/spare_trial_drc.rpt} message]} break
  if {![string match *DRT-1231* $message] || $attempt >= 4} { fail "detailed route stopped: $message" }
  set named {}
  foreach word [regsub -all {[^A-Za-z0-9_\\/\[\]$.]+} $message " "] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend named $net }
  }
  if {![llength $named]} { fail "detailed route stopped with DRT-1231 and named no routed net: $message" }
  foreach net $named {
    lappend cleared [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  puts "spare trial: route attempt $attempt stopped on [llength $named] nets, routed again without their wires"
}
if {[file size $build_dir/reports/spare_trial_drc.rpt] > 0} { fail "the route left violations, see reports/spare_trial_drc.rpt" }
set antennas [check_antennas -report_file $build_dir/reports/spare_trial_antenna.rpt]

# CHECKS
# Cells must come out exactly as they went in, and every net that had wires, or was touched, must have them.
set cells_after [cell_table]
set changed {}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed "removed $name"
  } elseif {[dict get $cells_after $name] ne $entry} {
    lappend changed "changed $name: $entry to [dict get $cells_after $name]"
  }
}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} { lappend changed "added $name [lindex $entry 0]" }
}
if {[llength $changed]} { fail "cells changed: [join $changed {; }]" }

set wires_after [wire_table]
set rerouted {}
set unrouted {}
dict for {name entry} $wires_after {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set routed_before [expr {[dict exists $wires_before $name] && [dict get $wires_before $name] ne {}}]
  if {$entry eq {} && ($routed_before || $net in $touched_nets)} { lappend unrouted $name }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $entry} { lappend rerouted $name }
}
if {[llength $unrouted]} { fail "nets left without wires: [join $unrouted { }]" }

# REPORT
set report [open $build_dir/reports/spare_trial.txt w]
foreach line [list \
  "cluster $cluster" \
  "register [$register getName] [master_of $register]" \
  "spare flop [$flop getName] D [$flop_tie getName] -> [$register_d getName]" \
  "spare mux [$mux getName] A0 [$mux_tie getName] -> [$flop_q getName], X -> [$mux_output getName]" \
  "load [$load_inst getName]/$load_pin [$register_q getName] -> [$mux_output getName]" \
  "cells touched [llength $touched_cells], added 0, removed 0, moved 0, resized 0" \
  "nets touched [llength $touched_nets], rerouted [llength $rerouted], cleared after DRT-1231 [llength $cleared]" \
  "antenna violations $antennas"] {
  puts "spare trial: $line"
  puts $report $line
}
foreach inst $touched_cells { puts $report "cell [$inst getName] [master_of $inst] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]" }
foreach net $touched_nets { puts $report "net touched [$net getName]" }
foreach name [lsort $rerouted] { puts $report "net rerouted $name" }
close $report

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
