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
# Delay cells are kept out of synthesis and every other repair. Where the block's settings name some, hold
# repair uses them alone, since one gives the delay of several buffers in less area than they take.
if {[info exists hold_delay_cells]} {
  set hold_other_buffers {}
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[get_property $cell is_buffer] && $name ni $hold_delay_cells && $name ni [read_list $flow_lib/$dont_use_list]} {
      lappend hold_other_buffers $name
    }
  }
  set_dont_use $hold_other_buffers
  unset_dont_use $hold_delay_cells
}
# Where the block's settings give a floor, hold repair leaves at least that much setup slack on every path it
# pads. The repair then puts its cells on the branch that only the short path takes, not on a register output
# or an SRAM pin that a long path shares.
set hold_options {}
if {[info exists hold_setup_floor]} { lappend hold_options -setup_margin $hold_setup_floor }
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
if {[info exists hold_delay_cells]} {
  set_dont_use $hold_delay_cells
  unset_dont_use $hold_other_buffers
}
if {[llength $macro_clock_pins]} { set_clock_uncertainty -hold $clock_hold_uncertainty $macro_clock_pins }
