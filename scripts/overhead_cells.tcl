# Cells that do no logic, broken down by what they serve, on one stage's database: hold cells by the class of
# the endpoints they delay, repair cells by kind and by whether they sit on an SRAM pin's net tree, the clock
# tree by part with the fanout of its nets, and tie cells by the pins they hold. STAGE names the database,
# TABLE the file that the lines go to as well. Each line starts with OVERHEAD.
set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(TABLE) w]
proc say {text} { puts "OVERHEAD $text"; puts $::out "OVERHEAD $text" }

proc is_buffer_like {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {_(buf|inv|dlygate|dlyg)} $master]
}
proc output_net {inst} {
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { return [$it getNet] }
  }
  return NULL
}
proc input_net {inst} {
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL" && ![string match *VDD* [[$it getMTerm] getName]]} { return [$it getNet] }
  }
  return NULL
}

# The pins that a net's buffer tree ends on, past every buffer, inverter and delay cell.
proc end_pins {net} {
  set ends {}
  set nets [list $net]
  set seen [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach it [$current getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      if {[[$inst getMaster] isCore] && [is_buffer_like $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend ends $it
      }
    }
    foreach bterm [$current getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend ends $bterm } }
  }
  return $ends
}
# The driver at the head of a net's buffer tree, before every buffer, inverter and delay cell.
proc head_driver {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    set driver NULL
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![[$inst getMaster] isCore] || ![is_buffer_like $inst]} { return $driver }
    set net [input_net $inst]
    if {$net eq "NULL"} { return NULL }
  }
  return NULL
}
proc pin_class {it} {
  if {[catch {$it getInst}]} { return "output port" }
  set inst [$it getInst]
  set pin [[$it getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return "SRAM input" }
  if {$pin eq "SCD" || $pin eq "SI" || $pin eq "SCE"} { return "scan input" }
  set liberty [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$liberty ne "" && [get_property $liberty is_sequential]} { return "register data" }
  return "logic"
}

# HOLD CELLS
# A hold cell is named by the repair step. Its class is that of the endpoints of its net tree, the SRAM first.
array unset hold
set hold_cells 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_cells
  set classes {}
  set net [output_net $inst]
  if {$net ne "NULL"} { foreach it [end_pins $net] { lappend classes [pin_class $it] } }
  set class logic
  foreach candidate {"SRAM input" "scan input" "register data" "output port"} {
    if {$candidate in $classes} { set class $candidate; break }
  }
  if {$class eq "SRAM input"} {
    # by the SRAM pin's name, without its bit
    set names {}
    foreach it [end_pins $net] {
      if {![catch {$it getInst}] && [[[$it getInst] getMaster] isBlock]} { lappend names [regsub {\[.*} [[$it getMTerm] getName] ""] }
    }
    set class "SRAM input [lindex [lsort -unique $names] 0]"
  }
  incr hold($class)
  set master [[$inst getMaster] getName]
  incr hold_master($master)
  set hold_area($master) [expr {[$inst getMaster] ne "" ? [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu : 0}]
}
say "hold cells $hold_cells"
foreach class [lsort [array names hold]] { say [format "hold %-30s %6d" $class $hold($class)] }
foreach master [lsort [array names hold_master]] { say [format "hold cell %-26s %6d %8.2f um2 each" $master $hold_master($master) $hold_area($master)] }

# REPAIR CELLS
# By the name prefix that the repair step gives, and whether the net tree it sits on starts or ends at an SRAM.
array unset repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|load_slew|fanout|max_cap|wire|split|input|output|remap|clone|sram_input)} $name -> kind]} continue
  set net [output_net $inst]
  set sram no
  if {$net ne "NULL"} {
    set head [head_driver $net]
    if {$head ne "NULL" && ![catch {$head getInst}] && [[[$head getInst] getMaster] isBlock]} { set sram "from SRAM" }
    if {$sram eq "no"} {
      foreach it [end_pins $net] {
        if {![catch {$it getInst}] && [[[$it getInst] getMaster] isBlock]} { set sram "to SRAM"; break }
      }
    }
  }
  set region [expr {[$inst getRegion] ne "NULL" ? "in a channel" : "west"}]
  incr repair($kind,$sram,$region)
}
foreach key [lsort [array names repair]] {
  lassign [split $key ,] kind sram region
  say [format "repair %-10s %-10s %-13s %6d" $kind $sram $region $repair($key)]
}

# CLOCK TREE
# Every cell that drives a clock net, by part: the RTL's clock gates, their drive buffers, balance buffers and
# the builder's own buffers; and the fanout of each clock net.
array unset tree
array unset fanout
set sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set buffers 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    incr loads
    set inst [$it getInst]
    set liberty [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {[[$inst getMaster] isBlock] || ($liberty ne "" && [get_property $liberty is_sequential] && [[$inst getMaster] getName] ne $clock_gate_cell)} {
      incr sinks
    } else {
      incr buffers
    }
  }
  set bucket [expr {$buffers ? "inner" : "leaf"}]
  incr fanout($bucket,$loads)
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[[$inst getMaster] isBlock]} continue
  if {$master eq $clock_gate_cell} { set part "clock gate" } elseif {[string match gate_drive* $name]} { set part "gate drive" } \
    elseif {[string match clock_balance* $name]} { set part balance } else { set part "builder $master" }
  incr tree($part)
}
say "clock sinks $sinks"
foreach part [lsort [array names tree]] { say [format "clock %-30s %6d" $part $tree($part)] }
foreach key [lsort -dictionary [array names fanout]] {
  lassign [split $key ,] bucket loads
  say [format "clock fanout %-5s %3d loads %6d nets" $bucket $loads $fanout($key)]
}

# TIE CELLS
array unset ties
set tie_cells 0
foreach inst [$block getInsts] {
  if {![string match *tie* [[$inst getMaster] getName]]} continue
  incr tie_cells
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set load [$it getInst]
    if {[[$load getMaster] isBlock]} { set class "SRAM [regsub {\[.*} [[$it getMTerm] getName] {}]" } else { set class "[[$load getMaster] getName]/[[$it getMTerm] getName]" }
    incr ties($class)
  }
}
say "tie cells $tie_cells"
foreach class [lsort [array names ties]] { say [format "tie load %-30s %6d" $class $ties($class)] }
close $out
