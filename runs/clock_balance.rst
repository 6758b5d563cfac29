Clock leaves in their regions
=============================

This run took the two clock fixes of the record Clock gate drive and taller channels: leaf buffers join the region of their registers,
and early leaves get a buffer. Nothing else changed. 489 leaf buffers joined a region and 45 balance buffers
were added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Global route overflow (tracks)
     - 3,120
     - 2,281
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
   * - Setup at sign-off, slow (ns)
     - 0.918
     - 0.931
   * - Hold at sign-off, worst corner (ns)
     - 0.066
     - 0.080
   * - clk latency and skew, slow, extracted (ns)
     - 2.52, 0.71
     - 2.44, 0.61
   * - clk latency and skew, fast, extracted (ns)
     - 1.10, 0.34
     - 1.07, 0.29
   * - Clock pins over 150 ps at typical
     - 60
     - 0
   * - SRAM inputs over their slew limit
     - 2
     - 0

.. code-block:: text

   PASS  slack        39 of 39 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 68 s
   PASS  clocks       16 of 16 items passed, 153 s
   figures: period_ns=8.695 setup_slack_ns=0.93088 hold_slack_ns=0.079883

Still failing
-------------

* The clock check: the clk skew at the slow corner is 0.606 ns against 0.6. Routing added 0.07 ns to the
  0.53 ns that the tree stage left.
* The RC check: this route is shorter against the estimate than the one that the table was fitted on (1.20
  times the estimate's length, against 1.30), so the table now estimates the 500 longest nets 11.5% heavy at
  the median net.

Fixes for the next run
----------------------

* The table is fitted again on this route (median net -0.9% in capacitance and +5.6% in resistance).
* The balance target falls from 0.45 to 0.40 ns.

Refit
-----

The next run took both fixes. Fitted again, the table placed and repaired the whole block anew, and the route
came out worse where it counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Refit, target 0.40 ns
   * - Setup at sign-off, slow (ns)
     - 0.931
     - 0.827
   * - clk skew, slow, extracted (ns)
     - 0.606
     - 0.674
   * - clk skew, slow, tree stage (ns)
     - 0.533
     - 0.468
   * - SRAM inputs over their slew limit
     - 0
     - 2 at slow, 5 at fast (``g_way[0]`` and ``g_way[1]`` ``A_DIN[60]``, 0.626 ns)
   * - RC check, median net C and R
     - +11.5%, +12.5%
     - -2.3%, +8.3%

Routing added 0.21 ns of skew to the tighter tree where it had added 0.07 before, so the target bought nothing
that the route kept, and both changes were taken back. The table stays the one fitted on the route of
the record Loops at the channel mouths, which is 11.5% heavy on this route.

Final state
-----------

With the table and the target set back, and the outline frozen in ``core_size`` at its computed size, the flow
gave this run's final DEF again byte for byte. The scan shift through all nine chains (4,547 flops) passed on
its routed netlist.
