# CLOCK LEAF BALANCE
# Estimates at the clock tree stage put some branches up to 0.3 ns later than extraction finds them, so the leaf
# balance runs once more on the extracted tree. Its buffers change the leaf nets, which are routed again.
set balance_buffers 100000                ;# names clear of the clock tree stage's
foreach inst [balance_clock_leaves $eco_skew_target 1 {}] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { lappend touched_nets [[$iterm getNet] getName] }
  }
}

# FUNCTIONAL AND METAL-ONLY CHANGES
# SRAM INPUTS
# An SRAM input driven from far off reads its slew near the limit: hold buffers legalized away from a crowded
# mouth left a buf_8 900 um from the state SRAM's A_ADDR[8], 0.5957 ns against 0.5952 ns at the sign-off. Such
# an input gets a buffer of its own beside the pin, in the pin's channel.
source $block_dir/strips.tcl
foreach {channel members nominal} $channels {
  foreach member $members { set channel_of($member) $channel }
}
set near_buffers 0
foreach {strip pattern} $strips {
  foreach iterm [$strip_macro($strip) getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [string match *tie* [[$driver getMaster] getName]]} continue
    lassign [$iterm getAvgXY] located pin_x pin_y
    lassign [$driver getLocation] driver_x driver_y
    if {!$located || (abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu <= $eco_macro_input_reach} continue
    set channel $channel_of($strip)
    lassign $channel_box($channel) x0 y0 x1 y1
    set y [expr {min(max($pin_y, $y0 + 2 * $dbu), $y1 - 2 * $dbu) / $dbu}]
    set name sram_input_[incr near_buffers]
    insert_buffer -buffer_cell $eco_macro_input_cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
      -location [list [expr {$pin_x / $dbu}] $y] -buffer_name $name -net_name $name
    set buffer [[$iterm getNet] getFirstDriverInst]
    [$block findRegion $channel] addInst $buffer
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] eq "SIGNAL"} { lappend touched_nets [[$buffer_pin getNet] getName] }
    }
  }
}
puts "eco: $near_buffers SRAM inputs given a buffer beside the pin"
