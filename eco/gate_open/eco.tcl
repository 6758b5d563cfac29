set flow_lib [file normalize flow/lib]
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
set frozen_dir $::env(FROZEN_DIR)
set pass $::env(ECO_PASS)
source $flow_lib/kit.tcl
source $block_dir/config.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl
source $flow_lib/steps.tcl

# The edits and their routes run in one session, and repair on the extracted result in a second, which reads
# the edited block afresh.
read_db [expr {$pass eq "edit" ? "$frozen_dir/6_final.odb" : "$build_dir/5_3_eco_edit.odb"}]
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $flow_lib/rc.tcl
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_for_timing $kit_platform/rcx_patterns.rules
foreach corner $view_corners {
  puts "eco gate_open, $pass, $corner: setup [format %.3f [worst_slack -max -scene $corner]] ns,\
    hold [format %.3f [worst_slack -min -scene $corner]] ns"
}
file mkdir $build_dir/reports

if {$pass eq "repair"} {
  # REPAIR ON EXTRACTED WIRES
  repair_routed
  check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt

  # CHANGES
  # Against the frozen block: cells added, removed, resized or moved.
  array unset before
  set file [open $build_dir/reports/5_3_eco_cells.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line " "] name master x y
    set before($name) [list $master $x $y]
  }
  close $file
  set added {}
  set resized {}
  set moved {}
  array unset after
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set after($name) 1
    if {![info exists before($name)]} {
      lappend added "$name [[$inst getMaster] getName]"
      continue
    }
    lassign $before($name) master x y
    if {$master ne [[$inst getMaster] getName]} { lappend resized "$name $master [[$inst getMaster] getName]" }
    if {[list $x $y] ne [$inst getLocation]} { lappend moved "$name" }
  }
  set removed [lmap name [array names before] { if {[info exists after($name)]} continue; set name }]
  set report [open $build_dir/reports/5_3_eco_changes.txt w]
  puts $report "added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
  foreach line [lsort $added] { puts $report "added $line" }
  foreach line [lsort $removed] { puts $report "removed $line" }
  foreach line [lsort $resized] { puts $report "resized $line" }
  foreach line [lsort $moved] { puts $report "moved $line" }
  close $report
  puts "eco gate_open: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
  foreach corner $view_corners {
    puts "eco gate_open, result, $corner: setup [format %.3f [worst_slack -max -scene $corner]] ns,\
      hold [format %.3f [worst_slack -min -scene $corner]] ns"
  }

  write_db $build_dir/5_3_eco.odb
  write_def $build_dir/5_3_eco.def
  write_verilog $build_dir/5_3_eco.v
  exit
}

# OBJECTS BY QUERY
# Each lookup stops the ECO unless it finds exactly the structure that the change was planned on.
# Names keep the escapes of synthesis (u_ctrl\/command_wdata\[2\]), which the patterns leave out.
proc plain_name {inst} { string map [list "\\" ""] [$inst getName] }

proc one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: $pattern matches [llength $found] instances, not one" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend found $iterm
  }
  return $found
}

proc master_of {inst} { [$inst getMaster] getName }

proc expect {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco: [$inst getName] is [master_of $inst], the change was planned on $pattern"
  }
}

# A net back through buffers and inverters to the first other cell that drives it, with the inversions counted.
proc source_cell {net} {
  set inverted 0
  for {set step 0} {$step < 16} {incr step} {
    if {[catch {driver $net} inst]} { return {} }
    set master [master_of $inst]
    if {[string match sg13g2_inv_* $master]} {
      incr inverted
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list $inst [expr {$inverted % 2}]]
    }
    set net [pin_net $inst A]
  }
  return {}
}

proc load_count {net} { llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1] }

# CTRL bits and the write path
set unknown_drop [one_inst u_ctrl/unknown_drop*]
set key_inner [one_inst u_ctrl/key_inner*]
set wdata [one_inst {u_ctrl/command_wdata\[2\]*}]
set command_addr [one_inst {u_ctrl/command_addr\[2\]*}]
set unknown_drop_q [pin_net $unknown_drop Q]
set key_inner_q [pin_net $key_inner Q]

# The CTRL bits load through an AND-OR of hold and load terms and an inverter.
set load_inverter [driver [pin_net $unknown_drop D]]
expect $load_inverter sg13g2_inv_*
set and_or [driver [pin_net $load_inverter A]]
expect $and_or sg13g2_a22oi_*
set pairs {{A1 A2} {B1 B2}}
foreach pair $pairs {
  lassign $pair first second
  if {[pin_net $and_or $second] eq $unknown_drop_q} { set hold_select [pin_net $and_or $first] }
  if {[pin_net $and_or $first] eq $unknown_drop_q} { set hold_select [pin_net $and_or $second] }
}
foreach pair $pairs {
  lassign $pair first second
  foreach {data select} [list $first $second $second $first] {
    lassign [source_cell [pin_net $and_or $data]] flop inverted
    if {$flop ne "" && !$inverted && [string match u_ctrl/command_wdata?0?* [plain_name $flop]]} {
      set load_select [pin_net $and_or $select]
    }
  }
}
if {![info exists hold_select] || ![info exists load_select]} { error "eco: CTRL load terms not found at [$and_or getName]" }

# The inverted gate enable: the one AND-OR that selects bit 38 of the two filter banks by the stream's bank bit.
set bank0 [pin_net [one_inst u_filter/g_bank?0?.captured?38?*] Q]
set bank1 [pin_net [one_inst u_filter/g_bank?1?.captured?38?*] Q]
set candidates {}
foreach iterm [$bank0 getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match sg13g2_a22oi_* [master_of $inst]]} continue
  if {[lsearch [lmap other [$inst getITerms] { $other getNet }] $bank1] < 0} continue
  set selects 0
  foreach other [signal_inputs $inst] {
    if {[$other getNet] in [list $bank0 $bank1]} continue
    lassign [source_cell [$other getNet]] flop inverted
    if {$flop ne "" && [string match u_filter/chk_stream_id?0?* [plain_name $flop]]} { incr selects }
  }
  if {$selects == 2} { lappend candidates $inst }
}
if {[llength $candidates] != 1} { error "eco: [llength $candidates] gate enable selects found, not one" }
set gate_select [lindex $candidates 0]
set gate_enable_n [pin_net $gate_select Y]

# Read-back: the term that puts KEY_INNER on bit 1 of a CTRL read, its qualifier, and the register values of bit 2
set key_term ""
foreach iterm [$key_inner_q getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_nand3_* [master_of $inst]] && [lsearch [lmap other [$inst getITerms] { $other getNet }] [pin_net $command_addr Q]] >= 0} {
    set key_term $inst
  }
}
if {$key_term eq ""} { error "eco: KEY_INNER read term not found" }
set key_select ""
foreach pin {A B C} {
  set net [pin_net $key_term $pin]
  if {$net ne $key_inner_q && $net ne [pin_net $command_addr Q]} { set key_select $net }
}
set key_loads [lsearch -all -inline -not [lmap iterm [[pin_net $key_term Y] getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
if {[llength $key_loads] != 1} { error "eco: the KEY_INNER read term has [llength $key_loads] loads, not one" }
set key_merge [[lindex $key_loads 0] getInst]
expect $key_merge sg13g2_a21o_*
set group_select [pin_net $key_merge B1]
set group_select_n ""
foreach iterm [$group_select getITerms] {
  if {![$iterm isOutputSignal] && [string match sg13g2_inv_* [master_of [$iterm getInst]]]} {
    set group_select_n [pin_net [$iterm getInst] Y]
  }
}
if {$group_select_n eq ""} { error "eco: no inverter of the read group select [$group_select getName]" }

set response_bit2 [one_inst {u_ctrl/response_rdata\[2\]*}]
set response_logic [driver [pin_net $response_bit2 D]]
expect $response_logic sg13g2_o21ai_*
set register_pin ""
foreach pin {A1 A2 B1} {
  set inst [driver [pin_net $response_logic $pin]]
  if {![string match sg13g2_and3_* [master_of $inst]]} continue
  foreach term [signal_inputs $inst] {
    foreach input [signal_inputs [driver [$term getNet]]] {
      if {[catch {driver [$input getNet]} flop]} continue
      if {[string match u_ctrl/cycle_ns?2?* [plain_name $flop]]} { set register_pin $pin }
    }
  }
}
if {$register_pin eq ""} { error "eco: the register values of read bit 2 were not found at [$response_logic getName]" }
set register_values_n [pin_net $response_logic $register_pin]

# Clock, reset and scan of the new bit
# The clock is the leaf of the other CTRL bits and the scan enable theirs where it has room under the fanout
# limit of 8. The reset comes from the leaf of the same reset tree nearest to them that has room.
set clock_net [pin_net $unknown_drop CLK]
if {[pin_net $key_inner CLK] ne $clock_net} { error "eco: the CTRL bits sit on different clock leaves" }
set fanout_limit 8
set scan_enable ""
foreach flop [list $unknown_drop $key_inner] {
  set net [pin_net $flop SCE]
  if {$scan_enable eq "" && [load_count $net] < $fanout_limit} { set scan_enable $net }
}
if {$scan_enable eq ""} { error "eco: no scan enable net of the CTRL bits has room for one more load" }
set reset_root [source_cell [pin_net $unknown_drop RESET_B]]
if {$reset_root eq ""} { error "eco: the reset of UNKNOWN_DROP has no source within 16 buffers" }
lassign [$unknown_drop getLocation] flop_x flop_y
set reset_net ""
foreach net [$block getNets] {
  if {[load_count $net] >= $fanout_limit || [catch {driver $net} buffer]} continue
  if {![string match sg13g2_buf_* [master_of $buffer]]} continue
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
  }
  if {$resets == 0} continue
  if {[source_cell $net] ne $reset_root} continue
  lassign [$buffer getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$reset_net eq "" || $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}
if {$reset_net eq ""} { error "eco: no leaf of the core reset tree has room for one more load" }
set chain_next ""
foreach iterm [$unknown_drop_q getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} { set chain_next $iterm }
}
if {$chain_next eq ""} { error "eco: UNKNOWN_DROP ends its scan chain" }

foreach {label net} [list clock $clock_net reset $reset_net "scan enable" $scan_enable "gate enable, inverted" $gate_enable_n \
  "read select" $key_select "read group" $group_select_n "bit 2 register values, inverted" $register_values_n] {
  puts "eco gate_open: $label [$net getName]"
}

# PLACEMENT IN FILL
# A new cell takes the run of fill cells nearest to the place asked for that is wide enough for it, in a row
# within reach. Only those fill cells are removed, and the final stage fills what is left of the run.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [master_of $inst]] < 0} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
set removed_fill {}
set placed {}

proc near {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
}

proc place_in_fill {inst reference} {
  lassign [near $reference] x y
  upvar #0 fill_rows fill_rows removed_fill removed_fill placed placed dbu dbu block block
  set width [[$inst getMaster] getWidth]
  set reach [expr {40 * $dbu}]
  set best {}
  dict for {row_y fills} $fill_rows {
    if {abs($row_y - $y) > $reach} continue
    set fills [lsort -integer -index 0 $fills]
    for {set first 0} {$first < [llength $fills]} {incr first} {
      set start [lindex $fills $first 0]
      set end $start
      set taken {}
      for {set index $first} {$index < [llength $fills] && $end - $start < $width} {incr index} {
        lassign [lindex $fills $index] fill_x fill_width fill
        if {$fill_x != $end} break
        lappend taken $fill
        set end [expr {$fill_x + $fill_width}]
      }
      if {$end - $start < $width} continue
      set cost [expr {abs($start - $x) + abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $start $row_y $taken] }
    }
  }
  if {$best eq ""} { error "eco: no fill run for [$inst getName] within reach" }
  lassign $best cost start row_y taken
  set orient ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} { set orient [$row getOrient] }
  }
  set remaining {}
  foreach entry [dict get $fill_rows $row_y] {
    if {[lindex $entry 2] ni $taken} { lappend remaining $entry }
  }
  dict set fill_rows $row_y $remaining
  foreach fill $taken {
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  if {[$reference getRegion] ne "NULL"} { [$reference getRegion] addInst $inst }
  lappend placed [format "%s %s %.2f %.2f" [$inst getName] [master_of $inst] [expr {double($start) / $dbu}] [expr {double($row_y) / $dbu}]]
}

if {$pass eq "edit"} {
  # CELLS BEFORE
  set file [open $build_dir/reports/5_3_eco_cells.txt w]
  foreach inst [$block getInsts] { puts $file "[$inst getName] [master_of $inst] [$inst getLocation]" }
  close $file

  global_route -start_incremental
  set touched {}
  proc new_net {name} {
    upvar #0 touched touched
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend touched $name
    return $net
  }
  proc connect {inst pin net} {
    upvar #0 touched touched
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
  }
  proc new_cell {master name} {
    odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
  }

  # REGISTER
  # The bit is a scan flop named as synthesis names it, next in the chain after UNKNOWN_DROP.
  set flop_name [string map {unknown_drop gate_open} [$unknown_drop getName]]
  set flop [new_cell [master_of $unknown_drop] $flop_name]
  set gate_open [new_net eco_gate_open]
  set load_n [new_net eco_gate_open_next_n]
  set load [new_net eco_gate_open_next]
  connect $flop Q $gate_open
  connect $flop D $load
  connect $flop CLK $clock_net
  connect $flop RESET_B $reset_net
  connect $flop SCE $scan_enable
  connect $flop SCD $unknown_drop_q
  connect [$chain_next getInst] SCD $gate_open
  place_in_fill $flop $unknown_drop

  # LOAD
  # Written with CTRL like the other bits: the same hold and load selects, and bit 2 of the write data.
  set hold [new_cell [master_of $and_or] eco_gate_open_hold]
  connect $hold A1 $hold_select
  connect $hold A2 $gate_open
  connect $hold B1 [pin_net $wdata Q]
  connect $hold B2 $load_select
  connect $hold Y $load_n
  set invert [new_cell sg13g2_inv_2 eco_gate_open_load]
  connect $invert A $load_n
  connect $invert Y $load
  place_in_fill $hold $flop
  place_in_fill $invert $flop

  # GATE CHECK
  # The inverted gate enable is ORed with the bit, so an open gate is never closed.
  set gate_enable_open_n [new_net eco_gate_enable_open_n]
  set loads [lsearch -all -inline -not [lmap iterm [$gate_enable_n getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
  set or [new_cell sg13g2_or2_2 eco_gate_enable_open]
  foreach iterm $loads { connect [$iterm getInst] [[$iterm getMTerm] getName] $gate_enable_open_n }
  connect $or A $gate_enable_n
  connect $or B $gate_open
  connect $or X $gate_enable_open_n
  place_in_fill $or [[lindex $loads 0] getInst]

  # READ-BACK
  # Bit 2 of a CTRL read takes the bit under the same select and group as KEY_INNER on bit 1.
  set read_n [new_net eco_gate_open_read_n]
  set values_n [new_net eco_register_bit2_n]
  set term [new_cell sg13g2_nand4_1 eco_gate_open_read]
  connect $term A $gate_open
  connect $term B [pin_net $command_addr Q]
  connect $term C $key_select
  connect $term D $group_select_n
  connect $term Y $read_n
  set merge [new_cell sg13g2_and2_2 eco_register_bit2]
  connect $merge A $register_values_n
  connect $merge B $read_n
  connect $merge X $values_n
  connect $response_logic $register_pin $values_n
  place_in_fill $term $response_logic
  place_in_fill $merge $response_logic

  # SUPPLIES AND ROUTES
  global_connect
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt
  check_placement -verbose

  # REPORT
  set report [open $build_dir/reports/5_3_eco_edit.txt w]
  puts $report "cells placed [llength $placed], fill cells removed [llength $removed_fill], nets rewired or new [llength $touched]"
  foreach line $placed { puts $report "placed $line" }
  foreach name [lsort $removed_fill] { puts $report "fill removed $name" }
  foreach name $touched { puts $report "net $name" }
  close $report
  puts "eco gate_open: [llength $placed] cells placed, [llength $removed_fill] fill cells removed, [llength $touched] nets rewired"
  write_db $build_dir/5_3_eco_edit.odb
  exit
}
