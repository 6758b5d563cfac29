set flow_lib flow/lib
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
set view_corners {slow fast}
source $flow_lib/views.tcl
source $flow_lib/steps.tcl
read_db $build_dir/$::env(STAGE).odb
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc $sdc_func
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
set_propagated_clock [all_clocks]
if {[[ord::get_db_block] designIsRouted]} { extract_timing_parasitics } else { estimate_parasitics -placement }
set block [ord::get_db_block]
# BRANCHES
# A register's branch is the nearest clock gate upstream of it, else the clock's root. Each branch gets one line
# a clock and corner: registers, earliest and latest arrival on extracted wires, and their spread.
proc branch_of {inst} {
  set seen 0
  set cur $inst
  while {$seen < 40} {
    incr seen
    set ck ""
    foreach it [$cur getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set ck [$it getNet] } }
    if {$ck eq ""} { foreach it [$cur getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getMTerm] getName] in {CLK GATE_CLK CLK_I}} { set ck [$it getNet] } } }
    if {$ck eq ""} { return "?" }
    set drv ""
    foreach it [$ck getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { return "root:[[lindex [$ck getBTerms] 0] getName]" }
    if {[string match *slgcp* [[$drv getMaster] getName]]} { return [$drv getName] }
    set cur $drv
  }
  return "?"
}
set report [open $::env(BRANCHES) w]
foreach clock {clk apb_clk} {
  foreach corner $view_corners {
    array unset lo; array unset hi; array unset cnt
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
      if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} continue
      set b [branch_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
      if {![info exists lo($b)] || $late < $lo($b)} { set lo($b) $late }
      if {![info exists hi($b)] || $late > $hi($b)} { set hi($b) $late }
      incr cnt($b)
    }
    foreach b [lsort [array names cnt]] { puts $report [format "%s %s %s %d %.3f %.3f %.3f" $clock $corner $b $cnt($b) $lo($b) $hi($b) [expr {$hi($b)-$lo($b)}]] }
  }
}
close $report
