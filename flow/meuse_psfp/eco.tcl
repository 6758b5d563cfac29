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
