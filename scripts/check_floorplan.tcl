set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set block_dir $::env(BLOCK_DIR)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
source scripts/floorplan_rules.tcl
source $flow_lib/views.tcl
read_db $build_dir/$stage.odb
set ::scan_controls_free 1
read_sdc $sdc_func

# A test case damages the design here, before it is checked.
if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }

set failures 0
proc verdict {rule ok text} {
  if {$ok} {
    puts "pass $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr ::failures
  }
}
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# SETTINGS
verdict settings/utilization [near $core_utilization $rule_utilization 1e-6] "core_utilization $core_utilization"
verdict settings/aspect [near $core_aspect $rule_aspect 1e-6] "core_aspect $core_aspect"
verdict settings/signal_layers [expr {$signal_layers eq $rule_signal_layers}] "signal_layers $signal_layers"
verdict settings/supply_layer [expr {$supply_layer eq $rule_supply_layer}] "supply_layer $supply_layer"
verdict settings/routing_list [expr {$rule_chip_layer ni [read_list $flow_lib/layers_routing.txt]}] \
  "flow/lib/layers_routing.txt leaves out $rule_chip_layer"
verdict settings/chains [expr {$scan_chains eq $rule_chains}] "scan_chains $scan_chains"
foreach {side layer patterns} $rule_pins {
  set wanted [lsort [lmap port [get_ports $patterns] { get_full_name $port }]]
  set given {}
  foreach {setting_side setting_layer ports} $pin_sides {
    if {$setting_side eq $side} {
      set given [lsort [lmap port [get_ports $ports] { get_full_name $port }]]
      verdict settings/pins/$side [expr {$setting_layer eq $layer}] "pins on the $side edge are on $setting_layer"
    }
  }
  verdict settings/pins/$side [expr {$given eq $wanted}] "[llength $given] ports on the $side edge, the rule names [llength $wanted]"
}

# CORE
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
verdict core/aspect [near [expr {$height / $width}] $rule_aspect $rule_aspect_tolerance] \
  [format "core %.2f x %.2f um, height over width %.3f" $width $height [expr {$height / $width}]]
if {[string match *floorplan $stage]} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
  # A layout inside an earlier release's outline (pins from its abstract) keeps that outline, so its cells may
  # fill less of it than the outline was sized for, never more.
  if {[info exists pin_abstract]} {
    set fits [expr {$utilization <= $rule_utilization + $rule_utilization_tolerance}]
  } else {
    set fits [near $utilization $rule_utilization $rule_utilization_tolerance]
  }
  verdict core/utilization $fits \
    [format "scan cells and macros fill %.1f%% of the core at the start of placement" [expr {100 * $utilization}]]
}

# SRAM COLUMN
source $block_dir/strips.tcl
set previous_bottom [$core yMax]
foreach {strip orientation} $rule_strips {
  set inst $strip_macro($strip)
  set box [$inst getBBox]
  verdict strips/$strip/orientation [expr {[$inst getOrient] eq $orientation}] "stands [$inst getOrient], the rule wants $orientation"
  set inside [expr {([$core xMax] - [$box xMax]) / $dbu}]
  verdict strips/$strip/east [expr {$inside >= $rule_east_corridor && $inside < $rule_east_corridor + [[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}] \
    "east edge [format %.2f $inside] um inside the core's, the rule keeps $rule_east_corridor um"
  verdict strips/$strip/order [expr {[$box yMax] <= $previous_bottom}] "lies below the strip before it"
  set previous_bottom [$box yMin]
}
foreach {channel height} $rule_channels {
  lassign $channel_box($channel) left bottom right top
  set actual [expr {($top - $bottom) / $dbu}]
  verdict channels/$channel [expr {abs($actual - $height) <= $rule_channel_tolerance * $height}] \
    [format "%.1f um high, the rule plans %.0f" $actual $height]
}
verdict channels/R/south [expr {[lindex $channel_box(R) 1] == [$core yMin]}] "channel R stands on the core's south edge"

# KEEP-OUTS
# The back edges of a lower strip and the next upper strip stand the rule's gap apart, within half a gcell, under
# a hard blockage.
set order [dict keys $rule_strips]
for {set index 0} {$index < [llength $order] - 1} {incr index} {
  set strip [lindex $order $index]
  if {[dict get $rule_strips $strip] ne "MX"} continue
  set above [$strip_macro($strip) getBBox]
  set below [$strip_macro([lindex $order [expr {$index + 1}]]) getBBox]
  set gap [expr {([$above yMin] - [$below yMax]) / $dbu}]
  verdict keepouts/gap/$strip [expr {abs($gap - $rule_back_gap) <= $rule_back_gap_tolerance}] [format "%.2f um between the back edges under %s" $gap $strip]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area yMin] <= [$below yMax] && [$area yMax] >= [$above yMin]
        && [$area xMin] <= [$below xMin] && [$area xMax] >= [$below xMax]} { set covered 1 }
  }
  verdict keepouts/blocked/$strip $covered "a hard blockage fills the gap under $strip"
}
set overlaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach {strip pattern} $strips {
    set box [$strip_macro($strip) getBBox]
    if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} { incr overlaps }
  }
}
verdict keepouts/rows [expr {$overlaps == 0}] "$overlaps rows run over a strip"
if {![string match *floorplan $stage]} {
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach {strip pattern} $strips {
      set box [$strip_macro($strip) getBBox]
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} { incr inside }
    }
  }
  verdict keepouts/cells [expr {$inside == 0}] "$inside cells lie over a strip"
}

# PINS
foreach {side layer patterns} $rule_pins {
  set wrong {}
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set box [$shape getBox]
        switch $side {
          left { set edge [expr {[$box xMin] == [$die xMin]}] }
          right { set edge [expr {[$box xMax] == [$die xMax]}] }
          top { set edge [expr {[$box yMax] == [$die yMax]}] }
          bottom { set edge [expr {[$box yMin] == [$die yMin]}] }
        }
        if {!$edge || [[$shape getTechLayer] getName] ne $layer} { lappend wrong [get_full_name $port] }
      }
    }
  }
  verdict pins/$side [expr {[llength $wrong] == 0}] "[llength $wrong] ports off the $side edge or off $layer [lrange $wrong 0 4]"
}
set root [[lindex [[lindex [[$block findBTerm $rule_clock_root] getBPins] 0] getBoxes] 0] getBox]
set root_y [expr {([$root yMin] + [$root yMax]) / 2.0}]
verdict pins/clock_root [near [expr {$root_y / [$die dy]}] 0.5 0.02] [format "%s at %.1f%% of the height" $rule_clock_root [expr {100 * $root_y / [$die dy]}]]
lassign [lmap entry [split $rule_signal_layers] { [$tech findLayer $entry] getRoutingLevel }] lowest highest
set wrong {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $highest) || ($supply && [[$shape getTechLayer] getName] ne $rule_supply_layer)} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
verdict pins/layers [expr {[llength $wrong] == 0}] "[llength [lsort -unique $wrong]] ports on a layer that the rules bar [lrange [lsort -unique $wrong] 0 4]"

# ROUTING LAYERS
set max_layer [$block getMaxRoutingLayer]
verdict layers/signal [expr {$max_layer <= $highest}] "signals route up to level $max_layer, the rules stop at [lindex $rule_signal_layers 1]"
set chip_shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $rule_chip_layer} { incr chip_shapes }
    }
  }
}
verdict layers/chip [expr {$chip_shapes == 0}] "$chip_shapes supply shapes on $rule_chip_layer"

# SCAN CHAINS
# Repairs may put buffers or pairs of inverters on a chain or on the scan enable, so nets are followed through
# both, and only an even number of inverters keeps the polarity.
proc repeater_kind {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {$cell eq ""} { return "" }
  if {[$cell is_buffer]} { return buffer }
  if {[$cell is_inverter]} { return inverter }
  return ""
}
# Loads of a net behind repeaters that keep its polarity.
proc loads_through_repeaters {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_repeaters [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  return $found
}
# The net before the repeaters that drive a net, and whether they invert it.
proc source_through_repeaters {net {inverted 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set kind [repeater_kind [$iterm getInst]]
    if {$kind eq ""} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} { return [source_through_repeaters [$input getNet] [expr {$inverted ^ ($kind eq "inverter")}]] }
    }
  }
  return [list $net $inverted]
}

if {![string match *floorplan $stage]} {
  set scan_cells [dict create]
  dict for {plain twin} $scan_twins { dict set scan_cells [lindex $twin 0] [lrange $twin 1 end] }
  set plain_left 0
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} { incr plain_left }
    if {[dict exists $scan_cells $master]} { lappend scan_flops $inst }
  }
  verdict scan/swapped [expr {$plain_left == 0}] "$plain_left flops have a scan twin but were not swapped"

  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set chain 0
  set chained 0
  set count_by_clock [dict create]
  foreach {clock count} $rule_chains {
    for {set part 0} {$part < $count} {incr part} {
      set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
      set members {}
      set clocks {}
      set broken ""
      while {1} {
        set next {}
        foreach iterm [loads_through_repeaters $net] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[dict exists $scan_cells $master] && [[$iterm getMTerm] getName] eq [lindex [dict get $scan_cells $master] 0]} {
            lappend next $iterm
          }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1 || [llength $members] > [llength $scan_flops]} {
          set broken "a net feeds [llength $next] scan inputs"
          break
        }
        set inst [[lindex $next 0] getInst]
        lassign [dict get $scan_cells [[$inst getMaster] getName]] scan_input scan_enable scan_output clock_pin
        lappend members $inst
        lappend clocks {*}[lmap entry [get_property [sta::db_to_sta_pin [$inst findITerm $clock_pin]] clocks] { get_name $entry }]
        set enable [$inst findITerm $scan_enable]
        if {[$enable getNet] eq "NULL" || [source_through_repeaters [$enable getNet]] ne [list $enable_net 0]} {
          set broken "[$inst getName] has its scan enable off $scan_enable_port"
        }
        set net [[$inst findITerm $scan_output] getNet]
      }
      incr chained [llength $members]
      set clocks [lsort -unique $clocks]
      verdict scan/chain$chain/clock [expr {$clocks eq $clock && $broken eq ""}] \
        "[llength $members] flops on [join $clocks {, }], the rule wants $clock $broken"

      # Chain end: an AND of the last flop and scan_en drives scan_out.
      lassign [source_through_repeaters [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]] out_net inverted
      set gate_ok 0
      foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set gate [$iterm getInst]
        set function [get_property [get_lib_pins [[$gate getMaster] getName]/[[$iterm getMTerm] getName]] function]
        set inputs {}
        foreach input [$gate getITerms] {
          if {[$input isInputSignal]} { lappend inputs [source_through_repeaters [$input getNet]] }
        }
        set end_net [expr {[llength $members] ? [[[lindex $members end] findITerm $scan_output] getNet] : ""}]
        if {!$inverted && [regexp {^\(?\w+\*\w+\)?$} $function] && [list $enable_net 0] in $inputs && [list $end_net 0] in $inputs} { set gate_ok 1 }
      }
      verdict scan/chain$chain/out $gate_ok "$scan_out_port\[$chain\] is the chain end AND $scan_enable_port"

      if {[llength $members]} {
        set end [get_full_name [sta::db_to_sta_inst [lindex $members end]]]
        set first_stage 0
        foreach pattern $synchronizer_first_stages { if {[string match $pattern $end]} { set first_stage 1 } }
        verdict scan/chain$chain/end [expr {!$first_stage}] "ends at $end"
      }
      dict lappend count_by_clock $clock [llength $members]
      incr chain
    }
  }
  verdict scan/coverage [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops sit in a chain"
  dict for {clock lengths} $count_by_clock {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict scan/balance/$clock [expr {$spread <= 2}] "chain lengths on $clock: [join $lengths { }]"
  }

  # Scan enable tree: every net of it within the fanout limit.
  set worst 0
  set nets [list $enable_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[repeater_kind [$iterm getInst]] ne ""} {
        foreach output [[$iterm getInst] getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
      }
    }
    set worst [expr {max($worst, $loads)}]
  }
  verdict scan/enable_tree [expr {$worst <= $rule_max_fanout}] "the largest fanout in the $scan_enable_port tree is $worst"
}

puts "$failures rules failed"
if {$failures} { exit 1 }
