# EXTRACTION RULES BY CORNER
# The kit gives the flow one calibrated set of rules, so every corner is extracted at nominal, as the sign-off
# does. The kit's other rule files belong to another extractor set-up and read about 2.8 times the capacitance.
set extraction_rules(slow) $kit_platform/rcx_patterns.rules
set extraction_rules(typical) $kit_platform/rcx_patterns.rules
set extraction_rules(fast) $kit_platform/rcx_patterns.rules
