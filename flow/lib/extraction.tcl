# EXTRACTION RULES BY CORNER
# The kit gives the flow one calibrated set of rules, at nominal. The sign-off takes maximum and minimum RC as
# that extraction with its capacitance times 1.12 and 0.88, and the views follow it. The kit's other rule files
# belong to another extractor set-up and read about 2.8 times the capacitance.
set extraction_dir [file dirname [file normalize [info script]]]
set extraction_rules $kit_platform/rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(typical) 1.0
set capacitance_scale(fast) 0.88

# Extracts the routed block and writes the corner's SPEF.
proc write_corner_spef {corner path} {
  extract_for_spef $::extraction_rules
  write_spef $path.nominal
  puts [exec python3 $::extraction_dir/spef_scale.py $path.nominal $path \
    --capacitance $::capacitance_scale($corner) --corner $corner]
  file delete $path.nominal
}

# SIGN-OFF RC IN THE FLOW
# With the block's signoff_rc set, timing on extracted wires reads the sign-off's scaled parasitics at each
# corner, and repair on routed wires extracts with rules whose capacitance carries the slow corner's scale.
# The flow's nominal extraction had read the slow corner 0.3 ns better than the sign-off.
proc signoff_rc_on {} { expr {[info exists ::signoff_rc] && $::signoff_rc} }

proc extract_timing_parasitics {} {
  if {![signoff_rc_on]} {
    extract_for_timing $::extraction_rules
    return
  }
  set path [file join $::build_dir timing_rc_[pid]]
  extract_for_spef $::extraction_rules
  write_spef $path.nominal
  foreach corner $::view_corners {
    exec python3 $::extraction_dir/spef_scale.py $path.nominal $path.$corner \
      --capacitance $::capacitance_scale($corner) --corner $corner
    read_spef {*}[expr {[llength $::view_corners] > 1 ? [list -corner $corner] : {}}] $path.$corner
    file delete $path.$corner
  }
  file delete $path.nominal
}

proc corner_rules {corner} {
  if {![signoff_rc_on]} { return $::extraction_rules }
  set path [file join $::build_dir rules $corner.rules]
  file mkdir [file dirname $path]
  exec python3 $::extraction_dir/rules_scale.py $::extraction_rules $path --capacitance $::capacitance_scale($corner)
  return $path
}
