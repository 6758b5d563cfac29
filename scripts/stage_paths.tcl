set flow_lib flow/lib
set stage $::env(STAGE)
set stage_dir $::env(STAGE_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_lib/kit.tcl
source $::env(BLOCK_DIR)/config.tcl
source $flow_lib/views.tcl
source $flow_lib/steps.tcl

# DESIGN AND PARASITICS AS THE MARGIN CHECK SAW THEM
# The same loading as scripts/endpoint_slacks.tcl, so that each path here has the slack of the margin files.
# The stage folder is only read, and may be another build's.
if {![file exists $stage_dir/$stage.odb]} { error "stage file $stage_dir/$stage.odb is missing" }
set ::scan_controls_free 1
read_db $stage_dir/$stage.odb
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $sdc_func
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $flow_lib/rc.tcl
source $flow_lib/rc_corners.tcl
switch -glob $stage {
  3_place - 4_cts { estimate_parasitics -placement }
  5_1_grt {
    foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default { extract_timing_parasitics }
}

# PATH TABLE
# One path a record: its slack and clock terms, then each pin with its cell and its delay. Data pins are a cell
# arc at a driver and a wire at a load, and the clock pins of launch and capture follow their own kinds.
# Times in ns.
proc stage_object {name} {
  foreach kind {pins ports cells} {
    set found [get_$kind -quiet $name]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc write_path {output stage kind endpoint from} {
  set pin [stage_object $endpoint]
  if {$pin eq ""} { error "stage $stage has no endpoint $endpoint" }
  set options [list -to $pin]
  if {$from ne ""} {
    set start [stage_object $from]
    if {$start eq ""} { error "stage $stage has no startpoint $from" }
    lappend options -from $start
  }
  with_output_to_variable text {
    report_checks -path_delay max {*}$options -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 4
  }
  if {![regexp {Startpoint:\s*(\S+)} $text -> startpoint] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "stage $stage has no timed path to $endpoint"
  }

  set phase launch
  set rows {}
  set launch 0.0
  array set term {edge 0.0 uncertainty 0.0 crpr 0.0 setup 0.0 arrival 0.0 required 0.0}
  foreach line [split $text "\n"] {
    if {$phase eq "data" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> term(arrival)]} {
      set phase capture
      continue
    }
    if {$phase eq "capture" && [regexp {^\s*([-0-9.]+)\s+data required time} $line -> term(required)]} {
      set phase done
    }
    if {$phase eq "capture"} {
      if {[regexp {^\s*([-0-9. ]+?)\s+[\^v]\s+(\S+)\s+\(([^)]*)\)} $line -> numbers name cell]} {
        set numbers [regexp -all -inline {\S+} $numbers]
        set delay [expr {[llength $numbers] >= 2 ? [lindex $numbers end-1] : 0.0}]
        lappend rows [list $name $cell [expr {[llength $numbers] >= 5 ? "capture_cell" : "capture_net"}] $delay]
      } elseif {[regexp {([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
        set term(edge) $time
      } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> delay]} {
        set term(uncertainty) $delay
      } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
        set term(crpr) $delay
      } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+(\S.*setup time|output external delay)} $line -> delay]} {
        set term(setup) $delay
      }
      continue
    }
    if {![regexp {^\s*([-0-9. ]+?)\s+[\^v]\s+(\S+)\s+\(([^)]*)\)} $line -> numbers name cell]} continue
    set numbers [regexp -all -inline {\S+} $numbers]
    set time [lindex $numbers end]
    set delay [expr {[llength $numbers] >= 2 ? [lindex $numbers end-1] : 0.0}]
    set driver [expr {[llength $numbers] >= 5}]
    if {$phase eq "launch"} {
      # A register starts at its clock pin, a port at its own pin after the input delay.
      if {$name eq $startpoint} {
        set launch [expr {$time - $delay}]
        set phase data
      } else {
        if {[file dirname $name] eq $startpoint} {
          set launch $time
          set phase data
        }
        lappend rows [list $name $cell [expr {$driver ? "launch_cell" : "launch_net"}] $delay]
        continue
      }
    }
    if {$phase eq "data"} {
      lappend rows [list $name $cell [expr {$driver ? "cell" : "net"}] $delay]
    }
  }

  # The capture clock's own delay is what stays of the required time.
  set capture [expr {$term(required) - $term(edge) - $term(uncertainty) - $term(crpr) - $term(setup)}]
  puts $output [format "path %s %s %s %s slack %.4f arrival %.4f required %.4f edge %.4f launch %.4f capture %.4f crpr %.4f uncertainty %.4f setup %.4f" \
    $stage $kind $endpoint $startpoint $slack $term(arrival) $term(required) $term(edge) $launch $capture \
    $term(crpr) $term(uncertainty) $term(setup)]
  foreach row $rows { puts $output "row [join $row { }]" }
  return $startpoint
}

# WORST PATHS
# Each line of the list names an endpoint, and may name startpoints whose paths to it are written as well.
if {![file exists $::env(ENDPOINTS)]} { error "endpoint list $::env(ENDPOINTS) is missing" }
set file [open $::env(ENDPOINTS)]
set entries [split [string trim [read $file]] "\n"]
close $file
set output [open $::env(PATHS) w]
foreach entry $entries {
  set endpoint [lindex $entry 0]
  set startpoint [write_path $output $stage worst $endpoint ""]
  foreach from [lrange $entry 1 end] {
    if {$from ne $startpoint} { write_path $output $stage from $endpoint $from }
  }
}
close $output
