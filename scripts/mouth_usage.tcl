set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set flow_lib flow/lib
source $block_dir/config.tcl

read_db $build_dir/$stage.odb
source $block_dir/strips.tcl
set tech [ord::get_db_tech]

# The database keeps the usage of its last full global route, which an incremental route does not renew. With
# ROUTE set, every net is routed globally again with the global-route stage's settings, so that a stage after
# an ECO can be compared with the frozen one measured the same way.
# With EXTRA as well, every signal layer's adjustment is raised by that share over the stage's, a layer that
# the settings leave out counting as 0, and the overflow of that route is written to OVERFLOW: a route with
# room to spare at every mouth and elsewhere has none.
set extra [expr {[info exists ::env(EXTRA)] ? $::env(EXTRA) : 0.0}]
if {[info exists ::env(ROUTE)] && $::env(ROUTE)} {
  set_routing_layers -signal [join $signal_layers -]
  set tech_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend tech_layers [$layer getName] }
  }
  set in_range 0
  foreach name $tech_layers {
    if {$name eq [lindex $signal_layers 0]} { set in_range 1 }
    if {$in_range} {
      set share [expr {[dict exists $route_adjustments $name] ? [dict get $route_adjustments $name] : 0.0}]
      set_global_routing_layer_adjustment $name [expr {$share + $extra}]
      puts "layer $name adjustment [format %.2f [expr {$share + $extra}]]"
    }
    if {$name eq [lindex $signal_layers end]} { set in_range 0 }
  }
  set report [file rootname $::env(USAGE)]_congestion.rpt
  file delete $report
  # The global route leaves nets that have wires as they are, so on a routed stage every signal net's wires
  # are taken out first, in this session only. A route without congestion stores no markers, and its report
  # then repeats those of the stage's last route (the ECO's incremental one on 5_3_eco and later), so those are
  # cleared too.
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts "wires of $unwired nets taken out"
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
  global_route -congestion_report_file $report -allow_congestion
  set overflow 0
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    foreach {all capacity usage congestion} [regexp -all -inline {capacity:(\d+) usage:(\d+) congestion:(\d+)} [read $file]] {
      incr overflow $congestion
      incr edges
    }
    close $file
  }
  if {[info exists ::env(OVERFLOW)]} {
    set file [open $::env(OVERFLOW) w]
    puts $file "extra [format %.2f $extra] overflow $overflow edges $edges"
    close $file
  }
  puts "global route with [format %.2f $extra] more on every layer: overflow $overflow tracks on $edges gcell edges"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$stage holds no global route usage" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lassign [lmap name $signal_layers { [$tech findLayer $name] getRoutingLevel }] lowest highest
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} { lappend layers $layer }
}

# GCELLS OF A SPAN
# Indices of the gcells whose span meets the range from low to high.
proc gcells {lines low high} {
  set found {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set start [lindex $lines $index]
    set end [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $start + 1000000}]
    if {$end > $low && $start < $high} { lappend found $index }
  }
  return $found
}

# PEAK USAGE AT EACH MOUTH
# The mouth is the strip of rows that the floorplan keeps half empty west of the column, and the first gcell
# column inside the channel. Each layer gives its fullest gcell there, as usage over capacity, and the number of
# gcells that are full.
set output [open $::env(USAGE) w]
puts $output "channel layer usage capacity percent full gcells"
foreach {channel members nominal} $channels {
  lassign $channel_box($channel) x0 y0 x1 y1
  set columns [gcells $grid_x [expr {$x0 - round($mouth_width * $dbu)}] [expr {$x0 + 1}]]
  lappend columns [expr {[lindex $columns end] + 1}]
  set rows [gcells $grid_y $y0 $y1]
  foreach layer $layers {
    set name [$layer getName]
    set full 0
    set peak -1.0
    set peak_usage 0
    set peak_capacity 0
    foreach column $columns {
      foreach row $rows {
        set capacity [$grid getCapacity $layer $column $row]
        set usage [$grid getUsage $layer $column $row]
        if {$capacity <= 0} continue
        set share [expr {double($usage) / $capacity}]
        if {$usage >= $capacity} { incr full }
        if {$share > $peak} {
          set peak $share
          set peak_usage $usage
          set peak_capacity $capacity
        }
      }
    }
    if {$peak < 0} { error "channel $channel, $name: no gcell with capacity at the mouth" }
    puts $output [format "%s %s %d %d %.0f %d %d" $channel $name [expr {round($peak_usage)}] [expr {round($peak_capacity)}] \
      [expr {100 * $peak}] $full [expr {[llength $columns] * [llength $rows]}]]
  }
}
close $output
puts "mouth usage of $stage written to $::env(USAGE)"
