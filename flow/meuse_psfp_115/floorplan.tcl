source $block_dir/strips.tcl
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# CHANNEL HEIGHTS
# The column spans the core from north to south, so the channels share what the strips and gaps leave, in
# proportion to their planned heights.
set strip_total 0.0
set nominal_total 0.0
set gaps -1
foreach {channel members nominal} $channels {
  foreach strip $members {
    set strip_total [expr {$strip_total + [[$strip_macro($strip) getMaster] getHeight] / $dbu}]
  }
  set nominal_total [expr {$nominal_total + $nominal}]
  incr gaps
}
set scale [expr {($core_top - $core_bottom - $strip_total - $gaps * $strip_gap) / $nominal_total}]
if {$scale < 0.85} {
  error [format "the core is too short for the SRAM column: channels would get %.0f%% of their plan" [expr {100 * $scale}]]
}

# COLUMN FROM NORTH TO SOUTH
# The upper strip of a pair stands R0 with its pins down, the lower one MX with its pins up, and the recovery
# strip stands R0 over channel R on the south edge. Strips stand on the site grid in x and on the
# manufacturing grid in y.
set grid 0.005
set cursor $core_top
foreach {channel members nominal} $channels {
  set height [expr {$nominal * $scale}]
  lassign $members upper lower
  set upper_height [expr {[[$strip_macro($upper) getMaster] getHeight] / $dbu}]
  set width [expr {[[$strip_macro($upper) getMaster] getWidth] / $dbu}]
  set x [expr {floor(($core_right - $east_corridor - $width) / $site_width) * $site_width}]
  set y [expr {round((round(($cursor - $upper_height + $pin_edge_offset) / $gcell_size) * $gcell_size - $pin_edge_offset) / $grid) * $grid}]
  place_macro -macro_name [get_full_name [sta::db_to_sta_inst $strip_macro($upper)]] -location [list $x $y] -orientation R0 -exact
  set channel_top $y
  set channel_bottom $core_bottom
  if {$lower ne ""} {
    set lower_height [expr {[[$strip_macro($lower) getMaster] getHeight] / $dbu}]
    set top [expr {round(($channel_top - $height - $pin_edge_offset) / $gcell_size) * $gcell_size + $pin_edge_offset}]
    set y [expr {round(($top - $lower_height) / $grid) * $grid}]
    place_macro -macro_name [get_full_name [sta::db_to_sta_inst $strip_macro($lower)]] -location [list $x $y] -orientation MX -exact
    set channel_bottom [expr {$y + $lower_height}]
  }
  set cursor [expr {$y - $strip_gap}]
  puts [format "channel %s: %.2f um high" $channel [expr {$channel_top - $channel_bottom}]]
}
set column_left $x

# KEEP-OUTS
# No row runs over a strip or into the gap between two back edges.
cut_rows -halo_width_x $macro_halo -halo_width_y $strip_row_halo
foreach {channel members nominal} [lrange $channels 0 end-3] {
  set lower [lindex $members 1]
  set box [$strip_macro($lower) getBBox]
  odb::dbBlockage_create $block [expr {round($column_left * $dbu)}] [expr {[$box yMin] - round($strip_gap * $dbu)}] \
    [$core xMax] [$box yMin]
}

# EAST CORRIDOR
# Wires between channels, such as the compare key to all four way channels, run past the strips' east ends; no
# cell stands there. Channel R below the column keeps the corridor's rows for the result's output buffers.
set box [$strip_macro([lindex $strips 0]) getBBox]
odb::dbBlockage_create $block [$box xMax] [[$strip_macro(recovery) getBBox] yMin] [$core xMax] [$core yMax]

# CHANNEL MOUTHS
# Every net between a channel and the logic west of the column crosses the channel's mouth, so the rows just west
# of it are kept thin, which leaves their tracks to those nets.
source $block_dir/strips.tcl
foreach {channel members nominal} $channels {
  lassign $channel_box($channel) x0 y0 x1 y1
  set mouth [odb::dbBlockage_create $block [expr {$x0 - round($mouth_width * $dbu)}] $y0 $x0 $y1]
  $mouth setMaxDensity [expr {100 * $mouth_density}]
}

# COLUMN SIDE
# Where the block's settings give a density for it, the rows between the mouths within the mouth's width of the
# column are kept thin too, for the nets that run north and south along the column.
if {[info exists column_side_density]} {
  lassign $channel_box([lindex $channels 0]) column_west
  set west [expr {$column_west - round($mouth_width * $dbu)}]
  array unset mouth_top
  foreach {channel members nominal} $channels {
    lassign $channel_box($channel) x0 y0 x1 y1
    set mouth_top($y0) $y1
  }
  set low [$core yMin]
  foreach bottom [lsort -integer [array names mouth_top]] {
    if {$bottom > $low} {
      set side [odb::dbBlockage_create $block $west $low $column_west $bottom]
      $side setMaxDensity [expr {100 * $column_side_density}]
    }
    set low $mouth_top($bottom)
  }
  if {$low < [$core yMax]} {
    set side [odb::dbBlockage_create $block $west $low $column_west [$core yMax]]
    $side setMaxDensity [expr {100 * $column_side_density}]
  }
}
