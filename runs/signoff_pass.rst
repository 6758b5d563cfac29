Whole sign-off pass
===================

The same layout as the record Whole sign-off with rows clear of the pin edges, run again with the stale
pending row removed and the recorded figures in place. It took 30 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1185 s (density was not checked)
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meuse_psfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +1.006 ns and hold +0.031 ns (worst corners), 37.4 mW, 0.116% IR drop, 0 DRC markers. The project's
RC fit still misses on resistance (+12.5% median against 10%), so the block is not signed off as a whole.
