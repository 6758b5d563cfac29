# SRAM CLOCK OFFSETS
# Routing moved bank 1's SRAM 0.1 ns later against its capture group, below the planned offset less half a
# stage, and left the config group 0.19 ns under the latest sink. Here on the extracted route each capture group
# is padded again as at the clock tree stage, and each offset SRAM then gains or loses one stage. That runs once
# and ahead of the leaf balance, because offsets trimmed on timing that had not seen the balance buffers' wires
# ended up to 0.6 ns after their capture registers.
set offset_buffers 100000                 ;# names clear of the clock tree stage's
set balance_buffers 200000
set touched_nets [concat $touched_nets [trim_offset_macros $macro_clock_offset $macro_group_skew $macro_offset_budget]]

# CLOCK LEAF BALANCE
# Estimates at the clock tree stage put some branches up to 0.3 ns later than extraction finds them, so the leaf
# balance runs once more on the extracted tree. Its buffers change the leaf nets, which are routed again.
set balance_buffers 100000                ;# names clear of the clock tree stage's
set branch_buffers 100000
foreach inst [balance_clock_leaves $eco_skew_target 1 {}] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { lappend touched_nets [[$iterm getNet] getName] }
  }
}
if {[clock_branches_on]} { set touched_nets [concat $touched_nets $balance_touched_nets] }

# SPARE FLOP LEAVES
# Leaves are padded from the tree stage's margin inside the window, because routing this stage's own buffers
# moved the latest sink 9 ps later and left two leaves of spare flops 4 and 6 ps outside the window.
source $flow_lib/spare_clock.tcl
set balance_buffers 150000                ;# names clear of the balance above
foreach inst [pad_spare_leaves [expr {$spare_clock_window - $spare_clock_pad_margin}]] {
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
