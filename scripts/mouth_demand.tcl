set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
source $block_dir/config.tcl

read_db $build_dir/$stage.odb
source $block_dir/strips.tcl
set tech [ord::get_db_tech]
set um_per_dbu [expr {1.0 / $dbu}]
if {![info exists channel_box]} { error "$stage has no placed strips" }

# HORIZONTAL LAYERS
lassign [lmap name $signal_layers { [$tech findLayer $name] getRoutingLevel }] lowest highest
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  lappend layers $layer
}
if {![llength $layers]} { error "no horizontal signal layer between [join $signal_layers { and }]" }

# WHERE EACH CELL STANDS
# A macro belongs to the channel that its pin edge faces, any other cell to the channel box that holds its
# centre. West means west of the column, so ports on the east edge and cells in the corridor are neither.
array unset macro_channel
foreach {channel members nominal} $channels {
  foreach strip $members { set macro_channel([$strip_macro($strip) getName]) $channel }
}
set column_west [lindex $channel_box([lindex $channels 0]) 0]

proc side_of_point {x y} {
  foreach {channel members nominal} $::channels {
    lassign $::channel_box($channel) x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $channel }
  }
  expr {$x < $::column_west ? "west" : "east"}
}

proc side_of_inst {inst} {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    return [expr {[info exists ::macro_channel($name)] ? $::macro_channel($name) : "east"}]
  }
  set box [$inst getBBox]
  side_of_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GROUPS
# A net is named by what it does inside the channel: the macro pin or register pin it reaches there, or the
# register or cell that drives it from there. Repair buffers, inverters and delay cells are looked through, and
# bit indices and generated suffixes are dropped from names.
proc plain_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {/?_[0-9]+_$} $name {} name
  foreach {prefix group} {tie_tree ties reset_tree reset scan_out_gate {scan out}} {
    if {[string match $prefix* $name]} { return $group }
  }
  regsub {_?[0-9]+$} $name {} name
  if {$name eq ""} { set name top }
  return $name
}

proc transparent {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

set macro_pin_groups {
  A_CLK clock A_DIN* {write data} A_ADDR* address A_MEN enables A_WEN enables A_REN enables A_BM* {bit mask}
}
proc macro_pin_group {strip pin} {
  foreach {pattern group} $::macro_pin_groups {
    if {[string match $pattern $pin]} { return "$strip $group" }
  }
  return "$strip other pins"
}

array unset strip_of_macro
foreach {strip pattern} $strips { set strip_of_macro([$strip_macro($strip) getName]) $strip }

# Pins of the net inside the channel, through buffers and inverters that stand there
proc ends_inside {net channel {seen {}}} {
  lappend seen $net
  set ends {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[side_of_inst $inst] ne $channel} continue
    if {![[$inst getMaster] isBlock] && [transparent $inst]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || $next in $seen || [$next getSigType] ne "SIGNAL"} continue
        lappend ends {*}[ends_inside $next $channel $seen]
      }
      continue
    }
    lappend ends $iterm
  }
  return $ends
}

proc net_group {net channel} {
  if {[$net getSigType] eq "CLOCK"} { return clock }
  set inside [ends_inside $net $channel]
  foreach iterm $inside {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK GATE A_CLK}} { return clock }
  }

  # driven from inside
  foreach iterm $inside {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return "$::strip_of_macro([$inst getName]) read data" }
    if {[string match sg13g2_tie* [$master getName]]} { return ties }
    return "[plain_name [$inst getName]] [expr {[$master isSequential] ? {out} : {logic out}}]"
  }

  # driven from the west
  set pins [lsort -unique [lmap iterm $inside { [$iterm getMTerm] getName }]]
  foreach iterm $inside {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [macro_pin_group $::strip_of_macro([$inst getName]) [[$iterm getMTerm] getName]] }
  }
  if {[llength [lsearch -all -inline -not -exact $pins SCE]] == 0} { return "scan enable" }
  if {[llength [lsearch -all -inline -not -exact $pins SCD]] == 0} { return "scan chain" }
  foreach pin $::reset_pins {
    if {$pin in $pins} { return reset }
  }
  set names [lsort -unique [lmap iterm $inside { plain_name [[$iterm getInst] getName] }]]
  set sequential 0
  foreach iterm $inside {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] ni {SCE SCD}} { set sequential 1 }
  }
  if {![llength $names]} { return "feed through" }
  if {[llength $names] > 2} { set names [list [lindex $names 0] "[expr {[llength $names] - 1}] more"] }
  return "[join $names { and }] [expr {$sequential ? {in} : {logic in}}]"
}

# NETS ACROSS EACH MOUTH
# A net crosses a channel's mouth when it has a pin in the channel and one west of the column.
array unset demand
array unset crossing
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sides {}
  foreach iterm [$net getITerms] { lappend sides [side_of_inst [$iterm getInst]] }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend sides [side_of_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {"west" ni $sides} continue
  foreach channel [lsort -unique $sides] {
    if {$channel in {west east}} continue
    set group [net_group $net $channel]
    incr demand($channel,$group)
    incr crossing($channel)
  }
}

# TRACKS ACROSS EACH MOUTH
# The mouth is the column's west edge between a channel's two pin edges. A track counts where it crosses that
# edge clear of every special wire and obstruction on its layer, with the layer's spacing and half its width
# kept from each. The global route's capacity is summed over the gcells just west of that edge whose centre
# lies in the channel, with its usage where the stage holds one.
proc blocked_spans {layer x} {
  set spans {}
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        lappend spans [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
      }
    }
  }
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || [$box xMin] > $x || [$box xMax] < $x} continue
    lappend spans [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
  }
  return $spans
}

set grid [[ord::get_db_block] getGCellGrid]
set grid_x [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set grid_y [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
set grid_column -1
for {set index 0} {$index < [llength $grid_x]} {incr index} {
  if {[lindex $grid_x $index] < $column_west} { set grid_column $index }
}
if {$grid ne "NULL" && $grid_column < 0} { error "no gcell column west of the column" }

set die_top [[[ord::get_db_block] getDieArea] yMax]
array unset tracks
foreach layer $layers {
  set track_grid [[ord::get_db_block] findTrackGrid $layer]
  if {$track_grid eq "NULL"} { error "[$layer getName] has no track grid" }
  set spans [blocked_spans $layer [expr {$column_west - 1}]]
  foreach {channel members nominal} $channels {
    lassign $channel_box($channel) x0 y0 x1 y1
    set all 0
    set blocked 0
    foreach y [$track_grid getGridY] {
      if {$y < $y0 || $y > $y1} continue
      incr all
      foreach span $spans {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
          incr blocked
          break
        }
      }
    }
    set capacity -
    set usage -
    if {$grid ne "NULL"} {
      set capacity 0
      set usage 0
      for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set start [lindex $grid_y $row]
        set end [expr {$row + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$row + 1}]] : $die_top}]
        set centre [expr {($start + $end) / 2}]
        if {$centre < $y0 || $centre > $y1} continue
        incr capacity [expr {round([$grid getCapacity $layer $grid_column $row])}]
        incr usage [expr {round([$grid getUsage $layer $grid_column $row])}]
      }
    }
    set tracks($channel,[$layer getName]) [list $all $blocked [expr {$all - $blocked}] $capacity $usage]
  }
}

# TABLE
set output [open $::env(DEMAND) w]
puts $output "Mouth demand of $stage"
foreach {channel members nominal} $channels {
  lassign $channel_box($channel) x0 y0 x1 y1
  puts $output ""
  puts $output [format "channel %s, mouth at x %.2f um from y %.2f to %.2f um" $channel \
    [expr {$x0 * $um_per_dbu}] [expr {$y0 * $um_per_dbu}] [expr {$y1 * $um_per_dbu}]]
  puts $output [format "  %-8s %7s %8s %6s %9s %6s" layer tracks blocked free capacity usage]
  set free_all 0
  set capacity_all 0
  foreach layer $layers {
    lassign $tracks($channel,[$layer getName]) all blocked free capacity usage
    puts $output [format "  %-8s %7d %8d %6d %9s %6s" [$layer getName] $all $blocked $free $capacity $usage]
    incr free_all $free
    if {$capacity ne "-"} { incr capacity_all $capacity }
  }
  puts $output [format "  %-8s %7s %8s %6d %9s" all "" "" $free_all [expr {$grid eq "NULL" ? "-" : $capacity_all}]]
  puts $output [format "  %-48s %5s" group nets]
  set groups {}
  foreach key [array names demand $channel,*] {
    lappend groups [list [string range $key [string length $channel,] end] $demand($key)]
  }
  foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $groups]] {
    puts $output [format "  %-48s %5d" {*}$entry]
  }
  set total [expr {[info exists crossing($channel)] ? $crossing($channel) : 0}]
  puts $output [format "  %-48s %5d" "all nets" $total]
  puts "mouth $channel: $total nets, $free_all free horizontal tracks"
}
close $output
puts "mouth demand of $stage written to $::env(DEMAND)"
