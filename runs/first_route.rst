First route
===========

The first pass took the placed design of the current RTL through the clock tree and global route, and started
the detailed route on it despite its overflow, so that every later stage could be tried.

Clock tree
----------

The first tree was built with a limit of 150 um between buffers and with the data paths in view. The builder
kept neither bound on this die. It reported cells up to 434 um apart where the strips leave no rows, a clk
latency of 1.93 to 2.64 ns with 0.71 ns of skew, and 458 ps of slew at a register (the tool's own lines are in
``tools/excerpts/layout_runs.rst``). The distance limit made the clk tree 12 to 19 cells deep, and the timed build spent
skew on the data paths far past its skew bound. Built for balance alone and without the distance limit, the tree stayed within the plan at
the placement estimate.

.. list-table::
   :header-rows: 1

   * - clk tree, slow corner, placement estimate
     - Timed, 150 um
     - Balanced, 200 um
     - Balanced, no distance
   * - Depth (cells)
     - 12 to 19
     - 13 to 17
     - 6 to 9
   * - Latency (ns)
     - 1.93 to 2.64
     - 2.20 to 2.50
     - 1.90 to 2.46
   * - Skew (ns)
     - 0.71
     - 0.30
     - 0.56

Macro antennas
--------------

The stage put a diode beside every SRAM input and every gate that an SRAM drives (3,115 cells). The kit's SRAM
LEF states the pins' antenna areas, so the antenna check sees these nets as they are, and the diodes were taken
out again.

Congestion
----------

The global route ended with 41,542 tracks of overflow on 10,124 gcell edges, 9% of the die over capacity and up
to 1,013% at the west mouth of channel R. The detailed router's first pass rose from 132,730 to 1,861,202
violations, and the run was stopped there.

Layer adjustments (0.65 on Metal2 and 0.5 on Metal3, or 0.1 on every layer) moved the overflow by under 10%, so
the cause lay in the placement. Of the nets with pins in channel R, 1,681 crossed its west mouth, where Metal3
and Metal5 carry about 600 tracks. The region held the recovery loop's registers by name, so the loop's logic
was spread along the channel's 784 um, and the logic between region members that no pattern named was kept out
of the region's rows by the legalizer and piled up at the mouth. Overflow also ran vertically over the recovery
strip, where the router sent the channel's surplus.

Two changes were judged at global route on the same netlist:

* The meter and recovery loops leave the channels, which keep the capture registers, the write data and the
  output FIFO.
* A cell whose inputs all come from one region's members, or whose outputs all go to them, joins that region,
  until its cells fill half of it.

.. list-table::
   :header-rows: 1

   * - Global route
     - First route
     - Loops out
     - Loops out, regions grown
     - and Metal3 to Metal5 at 0.15
   * - Overflow (tracks)
     - 41,542
     - 13,554
     - 6,891
     - 3,200
   * - Die over capacity
     - 9%
     - 4%
     - 1 to 2%
     - 1%
   * - Worst gcell
     - 1,013%
     - 307%
     - 206%
     - 197%
   * - Setup after repair (ns)
     - 0.631
     - 0.609
     - 0.685
     - 0.402

Growing the regions with the meter loop still in channel M made it worse (12% of the die), since the loop's
2,946 cells then filled that channel too. Taller channels R and M (+8%, within the plan's 20%) gained nothing.

Unchecked
---------

No timing on routed wires and no sign-off check was made on this run.
