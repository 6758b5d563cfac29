set flow_lib [file normalize flow/lib]
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
source $flow_lib/extraction.tcl

# The functional mode as signed off, on the flow's extraction at each corner.
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
extract_timing_parasitics
set block [ord::get_db_block]

# PINS OF THE CHANGE
# Taken from the trial's report, so that the release's layout is timed at the same pins.
set file [open $::env(TRIAL_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^register (\S+) } $line -> register]} continue
  if {[regexp {^spare flop (\S+) } $line -> flop]} continue
  if {[regexp {^spare mux (\S+) } $line -> mux]} continue
  regexp {^load (\S+)/(\S+) } $line -> load load_pin
}
close $file
foreach name {register flop mux load} {
  if {![info exists $name]} { error "spare trial timing: no $name in $::env(TRIAL_REPORT)" }
}

proc sta_pin {inst pin} {
  set object [[ord::get_db_block] findInst $inst]
  if {$object eq "NULL"} { error "spare trial timing: no cell $inst" }
  sta::db_to_sta_pin [$object findITerm $pin]
}

set points [list "R D" [list -to [sta_pin $register D]] \
  "load $load_pin" [list -through [sta_pin $load $load_pin]] \
  "spare flop D" [list -to [sta_pin $flop D]]]

# SLACK BY CORNER
# Setup at slow and hold at fast, for the worst path at each point and for the block.
set output [open $::env(TIMING) w]
foreach {label options} $points {
  set row [list $label]
  foreach {corner side} {slow max fast min} {
    set path_ends [find_timing_paths {*}$options -path_delay $side -scenes $corner -group_path_count 1]
    if {[llength $path_ends]} {
      lappend row [format %.3f [sta::time_sta_ui [[lindex $path_ends 0] slack]]]
    } else {
      lappend row -
    }
  }
  puts $output [join $row "\t"]
}
puts $output [join [list block [format %.3f [worst_slack -max -scene slow]] [format %.3f [worst_slack -min -scene fast]]] "\t"]
close $output
puts [exec cat $::env(TIMING)]
