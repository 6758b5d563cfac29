source $block_dir/strips.tcl
# PINS OF RELEASE 1.1
# The chip holds the block's abstract, so every signal pin stands where release 1.1 put it, with its layer and
# shape, as the committed abstract of that layout gives them. Nothing is placed anew after global placement.
set abstract [open $pin_abstract]
set text [read $abstract]
close $abstract
set placed 0
foreach {all name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;} $text] {
  set center_x [expr {($x + ($x1 + $x2) / 2.0) / 1000.0}]
  set center_y [expr {($y + ($y1 + $y2) / 2.0) / 1000.0}]
  place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] \
    -pin_size [list [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}]]
  incr placed
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$placed != $signal_ports} {
  error "pins: the abstract places $placed pins, the block has $signal_ports signal ports"
}
puts "pins: $placed placed as in release 1.1"
