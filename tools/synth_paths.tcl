set flow_lib flow/lib
set stage_dir $::env(STAGE_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
set_thread_count $::env(THREADS)

# NETLIST AS SYNTHESIS TIMED IT
# The netlist is timed as written, with the wire estimate and the 0.25 ns uncertainty of synthesis' own
# report, so each slack here is that of 1_synth_slacks.txt.
set netlist $stage_dir/1_synth.v
if {![file exists $netlist]} { error "stage file $netlist is missing" }
read_liberty $kit_cell_lib(slow)
foreach macro $macro_masters { read_liberty $kit_macro_lib_dir/${macro}_$kit_macro_corner(slow).lib }
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $macro_masters { read_lef $kit_macro_lef_dir/$macro.lef }
read_verilog $netlist
link_design -as_written $design
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc_func
set uncertainty 0.25
set_clock_uncertainty -setup $uncertainty [all_clocks]

# PATH TABLE
# The records of scripts/stage_paths.tcl. Synthesis has ideal clocks and gives each wire's delay with the cell
# that drives it, so every row is a cell arc, and what the required time holds beyond the period is setup.
proc synthesis_object {name} {
  foreach kind {pins ports cells} {
    set found [get_$kind -quiet $name]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc write_path {output kind endpoint from} {
  global uncertainty
  if {[synthesis_object $endpoint] eq ""} { error "synthesis has no endpoint $endpoint" }
  set options [list -to $endpoint]
  if {$from ne ""} {
    if {[synthesis_object $from] eq ""} { error "synthesis has no startpoint $from" }
    lappend options -from $from
  }
  # Reports here print rather than answer, so each goes through a file beside the output.
  report_checks {*}$options -format full -digits 4 > $::env(PATHS).report
  set file [open $::env(PATHS).report]
  set text [read $file]
  close $file
  if {![regexp -line {^Endpoint \S+, slack ([-0-9.]+)} $text -> slack]
      || ![regexp -line {^Startpoint (\S+), \S+ edge of (\S+)} $text -> start clock]
      || ![regexp -line {^\s*([-0-9.]+)\s+required} $text -> required]
      || ![regexp -line {^\s*([-0-9.]+)\s+arrival at} $text -> arrival]} {
    error "synthesis has no timed path to $endpoint"
  }
  set startpoint [expr {[get_pins -quiet $start] ne "" ? [file dirname $start] : $start}]

  set launch 0.0
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+input delay and latency} $line -> launch]} continue
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+\S+\s+\S+\s+\S+\s+(\S+) -> (\S+) \(([^)]+)\)} $line -> delay input driven cell]} {
      lappend rows [list [file dirname $input]/$driven $cell cell $delay]
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+\S+\s+\S+\s+\S+\s+(\S+) \(port\)} $line -> delay port]} {
      lappend rows [list $port port cell $delay]
    }
  }

  # gatesyn's report leaves out the capture clock's latency. Where the block sets a lead, a clock gate's enable is
  # captured that much early, as the constraints say, and the rest of the required time is setup.
  set capture 0.0
  if {[info exists ::CLOCK_GATE_LEAD_NS] && [file tail $endpoint] eq "GATE"
      && [get_property [get_cells [file dirname $endpoint]] ref_name] eq $::clock_gate_cell} {
    set capture [expr {-$::CLOCK_GATE_LEAD_NS}]
  }
  set edge [get_property [get_clocks $clock] period]
  set setup [expr {$required - $edge - $capture + $uncertainty}]
  puts $output [format "path 1_synth %s %s %s slack %.4f arrival %.4f required %.4f edge %.4f launch %.4f capture %.4f crpr 0.0000 uncertainty %.4f setup %.4f" \
    $kind $endpoint $startpoint $slack $arrival $required $edge $launch $capture -$uncertainty $setup]
  foreach row $rows { puts $output "row [join $row { }]" }
  file delete $::env(PATHS).report
  return $startpoint
}

# WORST PATHS
if {![file exists $::env(ENDPOINTS)]} { error "endpoint list $::env(ENDPOINTS) is missing" }
set file [open $::env(ENDPOINTS)]
set entries [split [string trim [read $file]] "\n"]
close $file
set output [open $::env(PATHS) w]
foreach entry $entries {
  set endpoint [lindex $entry 0]
  set startpoint [write_path $output worst $endpoint ""]
  foreach from [lrange $entry 1 end] {
    if {$from ne $startpoint} { write_path $output from $endpoint $from }
  }
}
close $output
