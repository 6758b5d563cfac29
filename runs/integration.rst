Analyses for integration
========================

We ran three analyses for the chip's integration notes on the layout of run ``row_halo``, the current routed
layout, copied unchanged into a build folder of its own. Each is one make target that writes its table under
``build/meuse_psfp``, so it can be repeated on the final layout. No whole sign-off was started. The sign-off's
checks ran alone with ``--only``, each in a folder of its own, with one core each and three at a time.

.. list-table::
   :header-rows: 1

   * - Target
     - Run folders
     - Time
   * - ``make ir-pitch``
     - ``ir_pitch/p100`` to ``ir_pitch/p2050``, ``ir_pitch/p100_sustained``, ``ir_pitch/p2050_sustained``
     - 6 min for each pitch, three at a time
   * - ``make power-figures``
     - ``power/workload``, ``power/sustained``, ``power/idle``, ``power/idle_check``
     - 10 min, with the probe's build
   * - ``make clock-insertion``
     - ``integration/clock``
     - under 1 min

IR drop against the strap pitch
-------------------------------

The sign-off's IR check ran with the feed points of each pitch (``VDD`` at P/2 plus multiples of P, ``VSS`` at
multiples of P), written into a configuration copy that differs from the committed one only in the included
feed point file. The check itself was not changed. The pitches doubled from 400 um until the next step would
have passed the block's height, and every one passed:

.. code-block:: text

   pitch 100 um: pass VDD 0.1159% VSS 0.0310%
   pitch 400 um: pass VDD 0.1180% VSS 0.0477%
   pitch 1600 um: pass VDD 0.2182% VSS 0.4651%
   pitch 2050 um: pass VDD 0.2817% VSS 0.7033%
   drop/VSS  0.94775 % (at most 3), 11.4 mV at u_verdict/_0101_ (1115.35, 155.317)

The last line is the coarsest pitch at the back-to-back power (61.8 mW). The coarsest pitch is therefore set by
the block's height of 2,060 um, past which a net can miss the block, and not by the 3% limit. The Meuse-PSFP
integration notes, section Supplies, give the whole table.

Power at the sustained workload and at idle
-------------------------------------------

The sign-off's power check takes the activity of one bench run, with an optional window. A probe around the
testbench, built in Verilator as the sign-off builds the bench, finds in every run the longest stretch of
back-to-back header beats and the longest stretch with every input still. Its workload run ends at
257,984.998 ns, as the sign-off's own does, so its times hold for the sign-off's run. Each window went into a
configuration copy that adds ``workload``, ``from_ns`` and ``to_ns``.

.. list-table::
   :header-rows: 1

   * - Case
     - Window
     - Total (mW)
     - SRAM (mW)
   * - Workload as signed off
     - ``test=workload``, whole run
     - 37.36
     - 20.11
   * - Back to back
     - ``test=workload``, 84.77 to 154.32 us
     - 61.77
     - 29.21
   * - Idle
     - ``test=apb``, 1,947.09 to 2,120.43 us
     - 22.09
     - 14.12
   * - Idle, second window
     - ``test=meter``, 277.08 to 296.61 us
     - 21.99
     - 14.10

The two idle windows agree within 0.5%. At idle the meter state and recovery SRAMs draw 6.9 mW each, because
the sweep takes every idle slot. The design was not changed.

Clock insertion and a fault in the clock check
----------------------------------------------

The clock check now writes, on request, the earliest and latest arrival per clock and corner, the mean arrival
that the port budgets count from and the constraints as the timer held them. While adding this we found that
the check had never counted the SRAM clock pins, although its limits name them: ``all_registers`` leaves out the
SRAMs, whose Liberty has no flip-flop group. The check now takes them as the macro inputs that setup checks start
from, less tied-off BIST clocks, and fails when no clock reaches one. A new bad case cuts the state SRAM's clock
pin, and ``make check-clock-bad`` catches it:

.. code-block:: text

   FAIL u_meter/u_state_sram/u_macro/A_CLK: an SRAM clock pin that no clock reaches
   CHECK clock_tree_bad PASS caught case=tests/cases/clock/sram_unclocked.tcl
   CHECK clock_tree_bad PASS caught case=tests/cases/clock/tight_limits.tcl

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``clk`` sinks
     - 4,466
     - 4,475
   * - ``clk`` latest arrival, slow (ns)
     - 2.372
     - 2.372
   * - ``clk`` spread, slow (ns)
     - 0.567
     - 0.567

The SRAMs arrive at 1.87 to 2.27 ns at the slow corner, inside the spread of the flops, so no recorded figure
moves.

Not run or not checked
----------------------

* Only one phase of the chip's straps against the block was run for each pitch. At the coarse pitches the
  ``VSS`` feed sits at the north end, the worst place for a single feed, but ``VDD`` was not run there.
* Pitches between the ones listed were not run. The drop need not grow evenly with the pitch, because the
  strap ends change with it.
* The drop of the chip's own TopMetal2 straps and of the vias down to TopMetal1, and the dynamic drop, are not
  part of the sign-off's check and were not estimated.
* The idle figures hold for the bench's configuration at those times (``CYCLE_NS`` at 0xFFF in the APB run).
  No idle state with the clocks stopped exists in the design, and none was measured.
* The power figures leave out glitches, as the sign-off's check notes.
* ``make own-checks`` was not run as a whole. ``check-clock`` and ``check-clock-bad`` were.
