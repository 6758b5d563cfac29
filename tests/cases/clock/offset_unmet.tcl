# An offset planned at twice what the tree gives the SRAMs, which each offset SRAM then misses.
set macro_clock_offset [expr {2 * $macro_clock_offset}]
