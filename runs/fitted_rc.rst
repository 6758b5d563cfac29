Fitted wires and extracted timing
=================================

This run took the fixes of the record Loops at the channel mouths: the RC table fitted to the routed block, extraction that
reaches the timer, no root cell for the clock trees, and repair on extracted wires after the detailed route.
The global route left 3,892 tracks of overflow on 1,301 gcell edges, and the detailed route ended with 1,312
violations after its last pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Setup at sign-off, slow (ns)
     - -0.687
     - 0.978
   * - Setup in the flow after extraction, slow (ns)
     - 1.392 (no wires)
     - 1.034
   * - Hold at sign-off, worst corner (ns)
     - 0.029
     - -0.057
   * - clk latency and skew, slow, extracted (ns)
     - 2.92, 1.20
     - 2.80, 0.97
   * - clk latency and skew, fast, extracted (ns)
     - 1.24, 0.49
     - 1.17, 0.40
   * - SRAM inputs over their slew limit, slow
     - 10
     - 11
   * - Router violations
     - 899
     - 1,312
   * - Antenna nets left
     - 4
     - 314

The flow's slack after extraction now reads within 0.06 ns of sign-off's. The RC check on this route gives the
fitted table +4.4% (capacitance) and +5.3% (resistance) at the median of the 500 longest nets.

Remaining faults
----------------

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.056893 ns (at least 0), u_verdict/g_entry[5].held[11]$_DFF_P_/Q to
        u_verdict/g_entry[4].held[14]$_DFF_P_/SCD; 1 of 9725 endpoints miss
   fail slew/func/slow_1p08V_125C: 11 pins over; worst u_recovery/u_table_sram/u_macro/A_DIN[56] 0.7243 ns
   fail port_skew/func/slow_1p08V_125C/clk: 0.76073 ns (at most 0.5), u_verdict/g_entry[4].held[17]$_DFF_P_/CLK
        at 2.881, mean 2.12; 61 of 1413 port registers over
   fail slew/func/typ_1p20V_25C: 242.12 ps (at most 150), u_verdict/g_entry[1].held[39]$_DFF_P_/CLK

Every clock fault lies behind the output FIFO's gates in channel R. Each gate drives the 55 registers of one
entry, which the region spreads along the channel, so the tree behind the gate is long and its leaves are slow.
The antenna repair refused to work on a route this far from closing, so the 314 antenna nets are the route's
fault, not the repair's. The repair on extracted wires changed no cell.

The stage margins were measured on this run. The largest loss of slack between a stage and extraction among
the 200 worst endpoints was 0.23 ns for placement (margin 0.35), none for the clock tree (0.20) and 0.17 ns
for the global route (0.05). No endpoint escaped, because setup has about 1 ns in hand. The route's margin is
too small and should become 0.20 ns, which changes the synthesis inputs too and was left for the next
synthesis.

Fixes for the next run
----------------------

* Each clock gate moves to the middle of its registers before the tree is built.
* ``repair_design`` keeps a fifth of every slew limit in hand at the tree and global route stages.
* Channels S01, S23 and F are planned at 60 um, M at 190 um and R at 196 um, within 20% of the floorplan plan,
  so that the mouth of M, which about 990 nets cross, gets 19% more tracks.

Unchecked
---------

Only slack, electrical and clocks of the sign-off ran on this DEF.
