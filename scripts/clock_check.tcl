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

# PARASITICS
# A routed stage is extracted, an earlier one estimated from the placement.
if {[[ord::get_db_block] designIsRouted]} {
  extract_for_timing $kit_platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# LIMITS
set latency_limit 2.7                   ;# ns, to every flop and SRAM clock pin
set skew_limit 0.6                      ;# ns, between any two of them
if {[info exists ::env(CASE)]} { source $::env(CASE) }

# ARRIVALS
# The late arrival of the rising edge at every register and SRAM clock pin, derates included. Clock gates are no
# sinks. Skew is the spread of these arrivals within one clock and corner.
set failures {}
set figures {}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  foreach corner $view_corners {
    set earliest ""
    set latest ""
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
      if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        lappend failures "$clock/$corner/untimed"
        puts "FAIL [get_full_name $pin]: no rising arrival of $clock at $corner"
        continue
      }
      incr count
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
  }
}

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "CHECK clock_tree $verdict stage=$stage limits=$latency_limit/$skew_limit [join $figures] [join [lmap item $failures {string cat failed= $item}]]"
exit [expr {[llength $failures] ? 1 : 0}]
