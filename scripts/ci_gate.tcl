set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
read_db $build_dir/$stage.odb

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC reader only warns about an empty match, so every object query is
# wrapped to count one that finds nothing unless it asked to be quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND -quiet {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { fail "COMMAND $args matches nothing" }
    return $found
  }]
}

set mode $::env(MODE)
read_sdc [set sdc_$mode]

if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [sta::redirect_string_end]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
  fail "$mode: $count unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open_supplies > 5} { fail "[expr {$open_supplies - 5}] more unconnected supply pins" }

puts "$mode: [llength $macros] macros, $open_supplies unconnected supply pins, $failures rules failed"
if {$failures} { exit 1 }
