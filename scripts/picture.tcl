set flow_lib flow/lib
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $macro_masters { read_lef $kit_macro_lef_dir/$macro.lef }
read_def $::env(BUILD_DIR)/$::env(STAGE).def
set view $::env(VIEW)
set width 1400

# LABELS
# Each strip and channel is named at its middle, in pixels of the picture, for the annotation step after it.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set scale [expr {$width / double([$die dx])}]
proc pixel {x y} {
  list [expr {round(($x - [$::die xMin]) * $::scale)}] [expr {round(([$::die yMax] - $y) * $::scale)}]
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach {strip pattern} $strips { if {[string match $pattern $name]} { set strip_macro($strip) $inst } }
}
foreach {channel members nominal} $channels {
  lassign $members upper lower
  set bottom [expr {$lower eq "" ? [$core yMin] : [[$strip_macro($lower) getBBox] yMax]}]
  set channel_box($channel) [list [[$strip_macro($upper) getBBox] xMin] $bottom [[$strip_macro($upper) getBBox] xMax] \
    [[$strip_macro($upper) getBBox] yMin]]
}
set labels [open $::env(PICTURE).labels w]
foreach {strip pattern} $strips {
  set box [$strip_macro($strip) getBBox]
  puts $labels "[pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $strip"
}
foreach {channel members nominal} $channels {
  lassign $channel_box($channel) x0 y0 x1 y1
  puts $labels "[pixel [expr {$x0 + ($x1 - $x0) / 8}] [expr {($y0 + $y1) / 2}]] channel $channel"
}

# SPARE CLUSTERS
# A ring at the middle of each cluster's cells
if {$view eq "spares"} {
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    lappend spare_x($cluster) $x
    lappend spare_y($cluster) $y
  }
  foreach cluster [array names spare_x] {
    set x [expr {[tcl::mathop::+ {*}$spare_x($cluster)] / [llength $spare_x($cluster)]}]
    set y [expr {[tcl::mathop::+ {*}$spare_y($cluster)] / [llength $spare_y($cluster)]}]
    puts $labels "[pixel $x $y] @"
  }
}
close $labels

# PICTURE
# Supply wires and instance names are left out in every view.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false}]
switch $view {
  place {}
  congestion {
    # The open router's global route of the stage's placement, with the flow's layer adjustments, gives the map.
    source $flow_lib/tracks.tcl
    set_routing_layers -signal [join $signal_layers -]
    foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
    global_route -allow_congestion
    lappend options -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/Signal false} \
      -display_option {Nets/Clock false}
  }
  clock {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock true}
  }
  routed {}
  spares {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  }
}
save_image -width $width -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
  [expr {[$die yMax] / $dbu}]] {*}$options $::env(PICTURE)
