# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# The SRAMs' periphery and array supplies are both fed from VDD.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps run across the whole core and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width 3.0 -pitch 50.4 -offset 12.6 -spacing 10.0 -extend_to_boundary
# Each rail joins the straps by a stack through Metal2 to Metal5, which closes the vertical tracks under it. At
# the channel mouths those tracks carry the nets that turn north and south, so the stacks are kept narrow.
add_pdn_connect -grid core -layers [list Metal1 $supply_layer] -max_columns $rail_via_columns

# STRIP GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 over their whole area, so Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name strips -macro -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid strips -layer $strip_supply_layer -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid strips -layers [list Metal4 $strip_supply_layer]
add_pdn_connect -grid strips -layers [list $strip_supply_layer $supply_layer]

pdngen

# VIAS BESIDE THE COLUMN
# The nets that leave a channel turn north and south at its mouth and run along the column's west edge, and the
# rails' via stacks under the straps there closed the vertical tracks of the gcells beside the strips, the
# only places where the global route overflowed. Within the mouth's width west of the column the stacks go,
# but for those beside the middle of each strip, more than stack_keep_margin from its edges, which keep the
# straps there joined to the rails. Each rail still meets the straps further west every 50.4 um.
set dropped 0
lassign $channel_box([lindex $channels 0]) column_west
set west [expr {$column_west - round($mouth_width * $dbu)}]
set keep [expr {round($stack_keep_margin * $dbu)}]
set kept_spans {}
foreach {strip pattern} $strips {
  set box [$strip_macro($strip) getBBox]
  lappend kept_spans [list [expr {[$box yMin] + $keep}] [expr {[$box yMax] - $keep}]]
}
# The stacks' landing pads on Metal2 to Metal5 go with their vias, or they stay behind cut off.
set pad_layers {Metal2 Metal3 Metal4 Metal5}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $pad_layers} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $west || $x > $column_west} continue
      set inside 0
      foreach span $kept_spans {
        lassign $span low high
        if {$y >= $low && $y <= $high} { set inside 1 }
      }
      if {$inside} continue
      odb::dbSBox_destroy $box
      incr dropped
    }
  }
}
puts "grid: $dropped vias and pads of rail stacks dropped beside the column"
