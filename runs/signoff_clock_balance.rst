Whole sign-off on the balanced clock tree
=========================================

The layout of the record Clock leaves in their regions went through every check of the sign-off command in
both modes, with the crossings, the allowed constants and unread inputs, the ``scan_in`` budget and the IR
feed points now in the configuration. The run took 33 minutes, 20 of them in DRC.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
           at (1183.60, 1928.97) in meuse_psfp
   SIGNOFF FAIL meuse_psfp (not signed off): 28 passed; failed: drc, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off
     - This run
   * - Setup, func, slow (ns)
     - -0.687
     - +0.931
   * - Hold, worst corner (ns)
     - +0.029
     - +0.080
   * - Checks failed
     - 15
     - 2 (drc, record)
   * - DRC markers
     - 363
     - 1
   * - LVS shorts
     - 93
     - 0
   * - Router markers
     - 1,137
     - 0
   * - IR drop
     - 0.085%, every strap fed
     - 0.061%, fed every 100 um
   * - Power (mW)
     - 35.9
     - 37.3

The one DRC marker lies under the pin edge of the way 0 strip, in the row of tie cells that hold the macro's
test and mask inputs. The record check failed only because no row had been recorded yet. The project's own
checks on the same database gave 0.606 ns of ``clk`` skew at the slow corner (limit 0.6 ns) and an RC table
11.5% heavy (limit 10%); the stage-margin, scan-shift, reset, equivalence and floorplan checks passed.
