# SPARE CLUSTERS
# Clusters of unused cells for metal-only changes: a grid of them over the west region's registers, and along
# each channel as many as its registers need. Every register must lie within spare_reach of
# a cluster's centre. Planning keeps spare_margin of that in hand, half for the cells of a cluster, which spread
# around its planned centre, and half for the registers, which still move in legalization.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $block_dir/strips.tcl
set target [expr {$spare_reach - $spare_margin}]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# REGISTERS BY REGION
# Positions in database units; channel registers are the members of the channel's region.
set column_west [lindex $channel_box([lindex $channels 0]) 0]
set west_points {}
array unset channel_points
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set point [box_centre [$inst getBBox]]
  set region [$inst getRegion]
  if {$region eq "NULL"} {
    # Global placement leaves a few cells over the strips, and legalization takes them west of the column.
    lappend west_points [list [expr {min([lindex $point 0], $column_west)}] [lindex $point 1]]
  } else {
    lappend channel_points([$region getName]) $point
  }
}

# BLOCKAGES
# The placement check fails a fixed cell under any placement blockage, partial ones too, so clusters keep out of
# the mouth bands and of the thin rows along the column as well.
set barred {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A west centre stays west of the column and inside the core, and leaves a blockage by the nearest of its west,
# south and north edges that is clear of every other one.
set clearance [expr {$spare_margin * $dbu}]
set core [$block getCoreArea]
proc barred_at {x y} {
  foreach box $::barred {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::clearance && $x < $x1 + $::clearance && $y > $y0 - $::clearance && $y < $y1 + $::clearance} { return $box }
  }
  return {}
}
proc west_centre {point} {
  global clearance column_west core
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $clearance), $column_west - $clearance)}]
  set y [expr {min(max($y, [$core yMin] + $clearance), [$core yMax] - $clearance)}]
  while {[llength [set box [barred_at $x $y]]]} {
    lassign $box x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0 + $clearance}] [expr {$x0 - $clearance}] $y]]
    if {$y0 - $clearance > [$core yMin] + $clearance} { lappend moves [list [expr {$y - $y0 + $clearance}] $x [expr {$y0 - $clearance}]] }
    if {$y1 + $clearance < [$core yMax] - $clearance} { lappend moves [list [expr {$y1 + $clearance - $y}] $x [expr {$y1 + $clearance}]] }
    set moves [lsort -real -index 0 $moves]
    set chosen [lindex $moves 0]
    foreach move $moves {
      if {![llength [barred_at [lindex $move 1] [lindex $move 2]]]} { set chosen $move; break }
    }
    lassign $chosen distance x y
  }
  list $x $y
}

# CHANNEL CENTRES
# Along the channel's middle line between its lowest and highest register. Each register allows an interval of
# centres on that line, and a centre at the right end of the first interval not yet served covers the most.
set centres {}
foreach {channel members nominal} $channels {
  if {![info exists channel_points($channel)]} continue
  lassign $channel_box($channel) x0 y0 x1 y1
  set ys [lmap point $channel_points($channel) { lindex $point 1 }]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set intervals {}
  foreach point $channel_points($channel) {
    lassign $point x y
    set half [expr {$target * $dbu - abs($y - $middle)}]
    if {$half < 0} { error "channel $channel is too tall for one line of spare clusters" }
    lappend intervals [list [expr {$x - $half}] [expr {$x + $half}]]
  }
  set last -1e18
  foreach interval [lsort -real -index 1 $intervals] {
    lassign $interval left right
    if {$left <= $last} continue
    set last [expr {min(max($right, $x0 + $clearance), $x1 - $clearance)}]
    lappend centres [list $channel $last $middle]
  }
}

# WEST CENTRES
# Every other point of a square grid with the planned reach as its pitch, which leaves no spot farther than the
# reach from a point. Turned by 45 degrees (u = x + y, v = x - y) these points form a square grid of twice the
# pitch, on which Manhattan distance is the larger of the two offsets, so each register belongs to the nearest
# point by rounding. A point moves into the span of its own registers, which brings it no farther from any.
set pitch [expr {2.0 * $target * $dbu}]
array unset square
foreach point $west_points {
  lassign $point x y
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  lappend square([expr {round($u / $pitch)}],[expr {round($v / $pitch)}]) [list $u $v]
}
foreach key [lsort -dictionary [array names square]] {
  lassign [split $key ,] i j
  set us [lmap point $square($key) { lindex $point 0 }]
  set vs [lmap point $square($key) { lindex $point 1 }]
  set u [expr {min(max($i * $pitch, [tcl::mathfunc::min {*}$us]), [tcl::mathfunc::max {*}$us])}]
  set v [expr {min(max($j * $pitch, [tcl::mathfunc::min {*}$vs]), [tcl::mathfunc::max {*}$vs])}]
  lappend centres [list west {*}[west_centre [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]]]
}

# ROW SPACE
# Free sites by row, against the macros' cut rows, the blockages and the cells as global placement left
# them. A cell that finds no gap among those takes a site that only fixed objects and other spares leave free,
# and legalization moves the placed cells around it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_base [[$block getCoreArea] yMin]
array unset segments
array unset orient
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_base) / $row_height}]
  lappend segments($index) [list [$box xMin] [$box xMax]]
  set orient($index) [$row getOrient]
}
# Marks are kept by row and by stretches of 50 um, so that a search reads only the stretches it spans.
set stretch [expr {round(50.0 * $dbu)}]
proc mark {table box} {
  upvar #0 $table marks
  set first [expr {int(floor(([$box yMin] - $::row_base) / double($::row_height)))}]
  set last [expr {int(floor(([$box yMax] - 1 - $::row_base) / double($::row_height)))}]
  for {set index $first} {$index <= $last} {incr index} {
    for {set part [expr {[$box xMin] / $::stretch}]} {$part <= ([$box xMax] - 1) / $::stretch} {incr part} {
      lappend marks($index,$part) [list [$box xMin] [$box xMax]]
    }
  }
}
array unset fixed_marks
array unset cell_marks
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { mark fixed_marks [$blockage getBBox] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  mark [expr {[$inst isFixed] ? "fixed_marks" : "cell_marks"}] [$inst getBBox]
}

# Gaps of a row within a window, as sorted intervals
proc gaps {index low high with_cells} {
  set taken {}
  foreach table [expr {$with_cells ? {fixed_marks cell_marks} : {fixed_marks}}] {
    for {set part [expr {$low / $::stretch}]} {$part <= ($high - 1) / $::stretch} {incr part} {
      if {![info exists ::${table}($index,$part)]} continue
      foreach interval [set ::${table}($index,$part)] {
        lassign $interval a b
        if {$b > $low && $a < $high} { lappend taken $interval }
      }
    }
  }
  set free {}
  foreach segment $::segments($index) {
    lassign $segment a b
    set a [expr {max($a, $low)}]
    set b [expr {min($b, $high)}]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval ta tb
      if {$tb <= $a || $ta >= $b} continue
      if {$ta > $a} { lappend free [list $a $ta [lindex $segment 0]] }
      set a [expr {max($a, $tb)}]
    }
    if {$b > $a} { lappend free [list $a $b [lindex $segment 0]] }
  }
  return $free
}

# The nearest legal site for a cell of the given width inside the allowed box
proc nearest_site {width centre allowed with_cells} {
  lassign $centre cx cy
  lassign $allowed ax0 ay0 ax1 ay1
  set window [expr {round(60.0 * $::dbu)}]
  set middle [expr {int(floor(($cy - $::row_base) / double($::row_height)))}]
  set best {}
  for {set step 0} {$step <= 16} {incr step} {
    if {[llength $best] && ($step - 0.5) * $::row_height > [lindex $best 0]} break
    foreach index [lsort -unique [list [expr {$middle - $step}] [expr {$middle + $step}]]] {
      if {![info exists ::segments($index)]} continue
      set y [expr {$::row_base + $index * $::row_height}]
      if {$y < $ay0 || $y + $::row_height > $ay1} continue
      set dy [expr {abs($y + $::row_height / 2.0 - $cy)}]
      foreach gap [gaps $index [expr {max($ax0, round($cx) - $window)}] [expr {min($ax1, round($cx) + $window)}] $with_cells] {
        lassign $gap a b origin
        set a [expr {$origin + int(ceil(($a - $origin) / double($::site_width))) * $::site_width}]
        if {$b - $a < $width} continue
        set x [expr {$origin + round(($cx - $width / 2.0 - $origin) / $::site_width) * $::site_width}]
        set x [expr {min(max($x, $a), $origin + int(floor(($b - $width - $origin) / double($::site_width))) * $::site_width)}]
        if {$x < $a} continue
        set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y $index] }
      }
    }
  }
  return $best
}

# CELLS OF A CLUSTER
# Names are spare_<cluster>_<cell>_<n>. Each cell's inputs, and the flop's data input, share the cluster's own
# tie cells, at most tie_group_size pins on each; every other pin of the flop joins the block like a scan flop's.
set scan_cells [dict create]
dict for {plain twin} $scan_twins { dict set scan_cells [lindex $twin 0] [lrange $twin 1 end] }
set clock_net [[$block findBTerm $clock_root] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# The core reset: the net behind buffers that drives the most reset pins of the flops on the core clock
proc reset_root {net} {
  while {[set driver [$net getFirstDriverInst]] ne "NULL"} {
    set liberty [lindex [get_lib_cells -quiet [[$driver getMaster] getName]] 0]
    if {$liberty eq "" || ![get_property $liberty is_buffer]} break
    foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
  return $net
}
array unset reset_pins_of
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_cells $master]} continue
  set clock [$inst findITerm [lindex [dict get $scan_cells $master] 3]]
  if {[$clock getNet] eq "NULL"} continue
  if {[lmap entry [get_property [sta::db_to_sta_pin $clock] clocks] { get_name $entry }] ne [list $clock_root]} continue
  foreach pin $reset_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set root [reset_root [$iterm getNet]]
    set driver [$root getFirstDriverInst]
    if {$driver ne "NULL" && [string match *tie* [[$driver getMaster] getName]]} continue
    incr reset_pins_of([$root getName])
  }
}
set reset_net ""
foreach name [array names reset_pins_of] {
  if {$reset_net eq "" || $reset_pins_of($name) > $reset_pins_of($reset_net)} { set reset_net $name }
}
if {$reset_net eq ""} { error "no reset reaches the flops on $clock_root" }
set reset_net [$block findNet $reset_net]

proc cell_word {master} {
  if {[string match *tielo* $master] || [string match *tiehi* $master]} { return tie }
  regsub {^[^_]+_} $master {} word
  regsub {_[0-9]+$} $word {} word
  return $word
}

set tie_master [[ord::get_db] findMaster $spare_tie_cell]
foreach mterm [$tie_master getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { set tie_output [$mterm getName] } }
set frozen_cells {}
set frozen_nets {}
set clusters {}

proc build_cluster {name kind} {
  global block spare_cells scan_cells clock_net enable_net reset_net reset_pins tie_master tie_output tie_group_size
  set insts {}
  set inputs {}
  set flops {}
  set count [dict create]
  foreach {master number} [dict get $spare_cells $kind] {
    set word [cell_word $master]
    for {set copy 0} {$copy < $number} {incr copy} {
      set index [expr {[dict exists $count $word] ? [dict get $count $word] : 0}]
      dict set count $word [expr {$index + 1}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${name}_${word}_$index]
      lappend insts $inst
      if {[dict exists $scan_cells $master]} {
        lassign [dict get $scan_cells $master] scan_input scan_enable scan_output clock_pin
        [$inst findITerm $clock_pin] connect $clock_net
        [$inst findITerm $scan_enable] connect $enable_net
        foreach pin $reset_pins {
          if {[$inst findITerm $pin] ne "NULL"} { [$inst findITerm $pin] connect $reset_net }
        }
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin ni [list $scan_input $scan_enable $clock_pin {*}$reset_pins]} { lappend inputs $iterm }
        }
        lappend flops $inst
        continue
      }
      set has_output 0
      foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set has_output 1 } }
      if {!$has_output} continue
      foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
  }
  # Ties share the pins evenly, in the order of the cells
  set ties [expr {int(ceil([llength $inputs] / double($tie_group_size)))}]
  set nets {}
  set start 0
  for {set tie 0} {$tie < $ties} {incr tie} {
    set end [expr {($tie + 1) * [llength $inputs] / $ties}]
    set inst [odb::dbInst_create $block $tie_master spare_${name}_tie_$tie]
    set net [odb::dbNet_create $block spare_${name}_low_$tie]
    [$inst findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs $start [expr {$end - 1}]] { $iterm connect $net }
    lappend insts $inst
    lappend nets spare_${name}_low_$tie
    set start $end
  }
  list $insts $flops $nets
}

proc place_cluster {insts centre allowed} {
  set order [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $insts]
  foreach inst $order {
    set width [[$inst getMaster] getWidth]
    # A gap among the placed cells wins if it lies within 15 um of the nearest free site.
    set spot [nearest_site $width $centre $allowed 0]
    set gap [nearest_site $width $centre $allowed 1]
    if {[llength $gap] && (![llength $spot] || [lindex $gap 0] <= [lindex $spot 0] + 15.0 * $::dbu)} { set spot $gap }
    if {![llength $spot]} { error "no free site for [$inst getName] near [lmap value $centre { expr {$value / $::dbu} }] um" }
    lassign $spot cost x y index
    $inst setOrient $::orient($index)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    mark fixed_marks [$inst getBBox]
  }
}

proc cluster_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [box_centre [$inst getBBox]] cx cy
    set x [expr {$x + $cx / [llength $insts]}]
    set y [expr {$y + $cy / [llength $insts]}]
  }
  list $x $y
}

# PLACEMENT
# Channel clusters go into their channel's region, west clusters stay west of the column. Clusters are named
# from north to south and then west to east, the west ones w0 and on, a channel's by its own name.
set west_box [list [$core xMin] [$core yMin] $column_west [$core yMax]]
array unset serial
proc add_cluster {kind where x y} {
  global channel_box west_box serial clusters frozen_cells frozen_nets block
  set tag [expr {$where eq "west" ? "w" : [string tolower $where]}]
  if {![info exists serial($tag)]} { set serial($tag) 0 }
  set name $tag[expr {[string index $tag end] in {0 1 2 3 4 5 6 7 8 9} ? "_" : ""}]$serial($tag)
  incr serial($tag)
  lassign [build_cluster $name $kind] insts flops nets
  if {$where eq "west"} {
    place_cluster $insts [list $x $y] $west_box
  } else {
    place_cluster $insts [list $x $y] $channel_box($where)
    foreach inst $insts { [$block findRegion $where] addInst $inst }
  }
  foreach inst $insts { if {$inst ni $flops} { lappend frozen_cells [$inst getName] } }
  lappend frozen_nets {*}$nets
  lappend clusters [list $name [cluster_centre $insts]]
}
foreach centre [lsort -real -decreasing -index 2 [lsort -real -index 1 $centres]] {
  lassign $centre where x y
  add_cluster [expr {$where eq "west" ? "west" : "channel"}] $where $x $y
}

# REACH
# A register that the placed clusters leave beyond the reach less half the margin gets a cluster of its own kind
# at its place.
set all_points [lmap point $west_points { list west {*}$point }]
foreach channel [array names channel_points] {
  foreach point $channel_points($channel) { lappend all_points [list $channel {*}$point] }
}
while {1} {
  set worst {}
  foreach point $all_points {
    lassign $point where x y
    set nearest 1e18
    foreach cluster $clusters { set nearest [expr {min($nearest, [manhattan [list $x $y] [lindex $cluster 1]])}] }
    if {![llength $worst] || $nearest > [lindex $worst 0]} { set worst [list $nearest $where $x $y] }
  }
  lassign $worst distance where x y
  if {$distance <= ($spare_reach - $spare_margin / 2) * $dbu} break
  set report [format "register at %.1f %.1f um (%s) lies %.1f um from the nearest cluster" [expr {$x / $dbu}] \
    [expr {$y / $dbu}] $where [expr {$distance / $dbu}]]
  if {[info exists last_report] && $report eq $last_report} { error "spares: a new cluster did not serve the $report" }
  set last_report $report
  puts "spares: $report"
  if {$where eq "west"} {
    add_cluster west west {*}[west_centre [list $x $y]]
  } else {
    add_cluster channel $where $x $y
  }
}

set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_nets]
set west_count [llength [lsearch -all -regexp [lmap cluster $clusters { lindex $cluster 0 }] {^w[0-9]+$}]]
puts [format "spares: %d clusters, %d west and %d in the channels, worst reach %.1f um before legalization" [llength $clusters] \
  $west_count [expr {[llength $clusters] - $west_count}] [expr {$distance / $dbu}]]
