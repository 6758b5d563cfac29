source $block_dir/strips.tcl
set die [$block getDieArea]
set sides [dict create]
foreach {side layer ports} $pin_sides { dict set sides $side [list $layer $ports] }

# CLOCK ROOT
lassign [dict get $sides left] layer
place_pin -pin_name $clock_root -layer $layer -location [list 0 [expr {[$die yMax] / 2.0 / $dbu}]] -force_to_die_boundary

# EDGES
# The west edge holds the header bus and the core reset, the east edge the result at the mouth of channel R,
# the north edge the gate vector over the west region, and the south edge APB and test.
lassign $channel_box(R) column_left channel_bottom core_right channel_top
set pin_span(left) *
set pin_span(right) [expr {$channel_bottom / $dbu}]-[expr {$channel_top / $dbu}]
set pin_span(top) [expr {[$core xMin] / $dbu}]-[expr {$column_left / $dbu}]
set pin_span(bottom) *
dict for {side entry} $sides {
  lassign $entry layer ports
  set ports [lsearch -all -inline -not -exact [lmap port [get_ports $ports] { get_full_name $port }] $clock_root]
  set_io_pin_constraint -region $side:$pin_span($side) -pin_names $ports
}

place_pins -hor_layers [lindex [dict get $sides left] 0] -ver_layers [lindex [dict get $sides top] 0]
