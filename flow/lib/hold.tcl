# HOLD REPAIR
# The macros' inputs keep a wider hold margin than the flops. An uncertainty on their clock pins widens the check
# there alone, for this repair only, and the clocks' own uncertainty is set again after it.
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} { lappend macro_clock_pins $pin }
}
set clock_hold_uncertainty 0.05
if {[llength $macro_clock_pins]} {
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $macro_hold_margin - $hold_margin}] $macro_clock_pins
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $macro_clock_pins]} { set_clock_uncertainty -hold $clock_hold_uncertainty $macro_clock_pins }
