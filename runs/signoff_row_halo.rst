Whole sign-off with rows clear of the pin edges
===============================================

The layout of the record Rows clear of the strips' pin edges went through the whole sign-off in both modes,
with ``--record`` so that its figures became the project's recorded row. It took 33 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 4 items passed, 1100 s
           fail pending/rule/NW.b1: nothing fails under the pending row meuse_psfp:drc:rule/NW.b1: remove the row
   SIGNOFF FAIL meuse_psfp (not signed off): 28 passed; failed: drc

The DRC found no marker. Its one failed item was the pending row of the earlier NW.b1 marker, which no longer
had anything under it, and the row was then removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Balanced clock tree
     - Rows clear of pin edges
   * - Setup, func, slow (ns)
     - +0.931
     - +1.006
   * - Hold, worst corner (ns)
     - +0.080
     - +0.031
   * - DRC markers
     - 1
     - 0
   * - ``clk`` skew, slow, project check (ns)
     - 0.606
     - 0.567
   * - IR drop
     - 0.061%
     - 0.116%
   * - Power (mW)
     - 37.3
     - 37.4

The project's own checks on the same database: clock insertion and skew, stage margins, scan shift on the
routed netlist, four-state reset, equivalence, floorplan rules and the placement gate pass. The RC fit misses
on resistance (+12.5% median against 10%) and stays open.
