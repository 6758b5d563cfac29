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
