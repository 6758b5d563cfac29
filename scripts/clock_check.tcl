set flow_lib flow/lib
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
read_db $build_dir/$stage.odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl

# PARASITICS
# A routed stage is extracted, an earlier one estimated from the placement.
if {[[ord::get_db_block] designIsRouted]} {
  extract_timing_parasitics
} else {
  estimate_parasitics -placement
}

# LIMITS
set latency_limit 2.7                   ;# ns, to every flop and SRAM clock pin
set skew_limit 0.6                      ;# ns, between any two of them
if {[info exists ::env(CASE)]} { source $::env(CASE) }

# SRAM CLOCK PINS
# all_registers leaves the SRAMs out, because their Liberty has no flip-flop group. Their clock pins are the
# inputs that setup checks start from, whatever reaches them, and each must belong to one of the clocks. A pin
# tied off (the BIST clocks) is left out.
proc checks_from {pin} {
  set vertex [lindex [$pin vertices] 0]
  set roles {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} { lappend roles [[$edges next] role] }
  $edges finish
  return [expr {"setup" in $roles}]
}

proc tied_off {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match *tie* [get_property [$driver instance] ref_name]]} { return 1 }
  }
  return 0
}

report_checks > /dev/null
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [checks_from $pin] && ![tied_off $pin]} {
      dict set macro_clock_pins [get_full_name $pin] $pin
    }
  }
}
set unclaimed [dict keys $macro_clock_pins]
puts "[llength $unclaimed] SRAM clock pins"

proc macro_sinks {clock} {
  set found {}
  dict for {name pin} $::macro_clock_pins {
    with_output_to_variable text { report_arrival -scene [lindex $::view_corners 0] -digits 4 $pin }
    if {[string first "($clock ^)" $text] >= 0} {
      lappend found $pin
      set ::unclaimed [lsearch -all -inline -not -exact $::unclaimed $name]
    }
  }
  return $found
}

# ARRIVALS
# The late arrival of the rising edge at every register and SRAM clock pin, derates included. Clock gates are no
# sinks. Skew is the spread of these arrivals within one clock and corner.
set failures {}
set figures {}
set rows {}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set sinks [concat [all_registers -clock $clock -clock_pins] [macro_sinks $clock]]
  foreach corner $view_corners {
    set earliest ""
    set latest ""
    set count 0
    set early_first ""
    set middle_sum 0.0
    foreach pin $sinks {
      with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend failures "$clock/$corner/untimed"
        puts "FAIL [get_full_name $pin]: no rising arrival of $clock at $corner"
        continue
      }
      incr count
      set middle_sum [expr {$middle_sum + ($early + $late) / 2}]
      if {$early_first eq "" || $early < $early_first} { set early_first $early }
      if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late [get_full_name $pin]] }
      if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    }
    if {$count == 0} {
      lappend failures "$clock/$corner/empty"
      continue
    }
    set latency [lindex $latest 0]
    set skew [expr {$latency - [lindex $earliest 0]}]
    puts [format "%s %s: %d pins, latency %.3f to %.3f ns, skew %.3f ns" $clock $corner $count [lindex $earliest 0] $latency $skew]
    puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {$latency > $latency_limit} { lappend failures "$clock/$corner/latency" }
    if {$skew > $skew_limit} { lappend failures "$clock/$corner/skew" }
    lappend figures [format "%s.%s=%.3f/%.3f" $clock $corner $latency $skew]
    set latest_sink($clock,$corner) $latency
    lappend rows [list $clock $corner $count $early_first [lindex $earliest 0] $latency [expr {$middle_sum / $count}]]
  }
}

foreach name $unclaimed {
  lappend failures "$name/unclocked"
  puts "FAIL $name: an SRAM clock pin that no clock reaches"
}

# SRAM CLOCK OFFSETS
# An SRAM that the block's settings clock ahead of its capture registers is the earliest sink of its clock. Its
# offset ahead of the earliest capture register, the group's spread and the latest sink's lead over the group's
# latest register add up to the skew seen from the SRAM, which must stay within the skew limit. At the slow
# corner the offset must reach the planned one less half a balance buffer.
source $flow_lib/clock_offset.tcl
if {![info exists offset_tolerance]} { set offset_tolerance [expr {[info exists macro_offset_step] ? $macro_offset_step / 2 : 0}] }
foreach group [offset_groups] {
  lassign $group macro gate capture
  set pin [sta::db_to_sta_pin [$macro findITerm $macro_clock_pin]]
  foreach corner $view_corners {
    set arrivals {}
    foreach register $capture {
      with_output_to_variable text { report_arrival -scene $corner -digits 4 $register }
      if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { lappend arrivals $late }
    }
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![llength $arrivals] || ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> sram] || ![info exists latest_sink(clk,$corner)]} {
      lappend failures "[get_full_name [sta::db_to_sta_inst $macro]]/$corner/offset_untimed"
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - $earliest}]
    set offset [expr {$earliest - $sram}]
    set lead [expr {$latest_sink(clk,$corner) - $earliest - $spread}]
    set budget [expr {$offset + $spread + $lead}]
    set macro_name [get_full_name [sta::db_to_sta_inst $macro]]
    puts [format "offset %s %s: %.3f ns + spread %.3f + lead %.3f = %.3f ns" $macro_name $corner $offset $spread $lead $budget]
    if {$budget > $skew_limit} { lappend failures "$macro_name/$corner/offset_budget" }
    if {$corner eq "slow" && $offset < $macro_clock_offset - $offset_tolerance} { lappend failures "$macro_name/slow/offset" }
    lappend figures [format "offset.%s.%s=%.3f/%.3f" [lindex [split $macro_name /] 1] $corner $offset $budget]
  }
}

# INSERTION TABLE
# Only with TABLE set. Besides the figures above, each row gets the mean arrival that the port budgets count from
# and the reference pin that stands for it, both from the SDC helper, so their registers exclude the SRAMs and
# clock gates. The budgets as the timer holds them go to a constraints file beside the table.
if {[info exists ::env(TABLE)]} {
  set table [open $::env(TABLE) w]
  puts $table [join {clock corner sinks early_min_ns late_min_ns late_max_ns middle_mean_ns budget_mean_ns reference reference_ns} "\t"]
  foreach row $rows {
    lassign $row clock corner
    set budget_mean [mean_clock_arrival $clock $corner]
    set reference [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $reference }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend failures "$clock/$corner/reference"
      continue
    }
    puts $table [join [concat [lrange $row 0 2] [lmap value [lrange $row 3 end] { format %.4f $value }] \
      [format %.4f $budget_mean] [get_full_name $reference] [format %.4f [expr {($early + $late) / 2}]]] "\t"]
  }
  close $table
  write_sdc [file rootname $::env(TABLE)].sdc
}

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "CHECK clock_tree $verdict stage=$stage limits=$latency_limit/$skew_limit [join $figures] [join [lmap item $failures {string cat failed= $item}]]"
exit [expr {[llength $failures] ? 1 : 0}]
