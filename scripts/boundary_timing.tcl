set flow_lib flow/lib
set build_dir $::env(BUILD_DIR)
set view $::env(VIEW)
set corner $::env(CORNER)
set figures_path $::env(FIGURES)
set wrapper_path $::env(WRAPPER)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/extraction.tcl

# DESIGN
# The block is timed flat on its routed database, extracted afresh at the corner's RC once its constraints are
# read. The model is timed as the one cell of a wrapper with the block's ports, which the block's session writes.
if {$view eq "block"} {
  set view_corners [list $corner]
  source $flow_lib/views.tcl
  source $flow_lib/steps.tcl
  read_db $build_dir/6_final.odb

  set buses [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set range [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : [list $bit $bit]}]
      dict set buses $base [list $direction [list [expr {max($bit, [lindex $range 0])}] [expr {min($bit, [lindex $range 1])}]]]
    } else {
      dict set buses $name [list $direction {}]
    }
  }
  set file [open $wrapper_path w]
  puts $file "module ${design}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
  foreach name [lsort [dict keys $buses]] {
    lassign [dict get $buses $name] direction range
    set width [expr {[llength $range] ? "\[[lindex $range 0]:[lindex $range 1]\] " : ""}]
    puts $file "  $direction $width$name;"
  }
  puts $file "  $design u_block ([join [lmap name [lsort [dict keys $buses]] {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
} else {
  read_liberty $::env(MODEL)
  read_verilog $wrapper_path
  link_design ${design}_wrapper
}

# CONSTRAINTS
# Both views get the same plain constraints: each clock ideal at its port and propagated inside, a zero budget
# on every port against its own clock, no driving cell, the block's output load and no uncertainty. A slack then
# reads straight as the port's setup, hold or clock-to-output time. The two clocks are kept apart, so that every
# figure is taken against the port's own clock.
set file [open $sdc_func]
set text [read $file]
close $file
# The clk period is the grade's where the block's settings give one, else the constraints' default.
if {[info exists ::CLK_PERIOD_NS]} {
  set period(clk) $::CLK_PERIOD_NS
} elseif {![regexp {CLK_PERIOD_NS\s+([0-9.]+)} $text -> period(clk)]} {
  error "$sdc_func: no period for clk"
}
if {![regexp {set apb_clk_period\s+([0-9.]+)} $text -> period(apb_clk)]} { error "$sdc_func: no period for apb_clk" }
foreach clock {clk apb_clk} { create_clock -name $clock -period $period($clock) [get_ports $clock] }
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group apb_clk
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_load 0.020 [all_outputs]

# The block's 5% derates apply to both. The model carries them in its setup and hold arcs, and leaves its delay
# arcs for the chip's own derates, as -cell_delay applies them here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set groups {
  header_in  clk     in  {hdr_valid hdr_last hdr_data[*] hdr_port[*] hdr_length[*] hdr_timestamp[*]}
  ready_out  clk     out {hdr_ready}
  result_in  clk     in  {res_ready}
  result_out clk     out {res_valid res_data[*]}
  gate_in    clk     in  {gate_state[*]}
  apb_in     apb_clk in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
  apb_out    apb_clk out {apb_pready apb_pslverr apb_prdata[*]}
}
foreach {group clock side patterns} $groups {
  if {$side eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  }
}

# The parasitics come last: a load set after read_spef is timed wrongly until the file is read again.
if {$view eq "block"} {
  set spef [file rootname $figures_path].spef
  write_corner_spef $corner $spef
  read_spef $spef
  file delete $spef
}

# FIGURES
# One line a port and figure: setup and hold of an input, the latest and earliest clock-to-output of an output.
proc worst_slack_of {direction port delay} {
  set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set file [open $figures_path w]
set count 0
foreach {group clock side patterns} $groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$side eq "in"} {
      set setup [worst_slack_of -from $port max]
      set hold [worst_slack_of -from $port min]
      set values [list setup [expr {$setup eq "" ? "-" : $period($clock) - $setup}] hold [expr {$hold eq "" ? "-" : -$hold}]]
    } else {
      set late [worst_slack_of -to $port max]
      set early [worst_slack_of -to $port min]
      set values [list late [expr {$late eq "" ? "-" : $period($clock) - $late}] early [expr {$early eq "" ? "-" : $early}]]
    }
    foreach {figure value} $values {
      puts $file [format "%-10s %-7s %-22s %-5s %s" $group $clock $name $figure \
        [expr {$value eq "-" ? "-" : [format %.4f $value]}]]
      incr count
    }
  }
}
close $file
puts "boundary $view $corner: $count figures in $figures_path"
