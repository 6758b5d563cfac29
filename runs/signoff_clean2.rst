Clean sign-off II
=================

``make THREADS=8 signoff`` in a fresh clone of commit 4066090, with ``build`` a link to an empty folder. It ran
synthesis, every layout stage, the ECO stage, the GDS, the views, the feed points, every own check and the whole
sign-off in one go, in 1,248 s. The layout is that of the record Margins and RC, and it came out the same: the
committed views passed ``rebuilt``, the recorded figures passed ``record``, and the timing models of the clean
build equal those of the working build byte for byte.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 59 s
   PASS  slack        39 of 39 items passed, 59 s
   PASS  ir           2 of 2 items passed, 409 s
   PASS  lvs          11 of 11 items passed, 487 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - +1.095 / +2.771 / +3.440
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.216 / +0.133 / +0.077
   * - Setup and hold slack, shift, worst (ns)
     - +26.06 and +0.077
   * - Recovery and removal, func, worst (ns)
     - +5.17 slow and +0.27 fast
   * - DRC markers, routing rules, shorts, opens
     - 0, 0, 0, 0
   * - IR drop, ``VDD`` / ``VSS``
     - 0.120% (1.44 mV) / 0.117% (1.41 mV)
   * - Power on the workload
     - 36.8 mW
   * - Cells synthesized, placed without fill and SRAMs
     - 28,266, 38,954
   * - Utilization after routing
     - 56.4%
   * - Wire length
     - 3.531 m
   * - Sign-off clock skew figure (all clock pins)
     - 0.485 ns
   * - Mutants, all and control
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.8%, 99.4%

Own checks
----------

Every own check passed but ``rc_fit``, which stands in ``signoff/pending``, so make ended with status 2 after
the sign-off's verdict::

   CHECK clock_tree PASS stage=6_final limits=2.7/0.6 apb_clk.slow=1.130/0.109 apb_clk.fast=0.484/0.047 clk.slow=2.198/0.436 clk.fast=0.937/0.196
   CHECK rc_fit FAIL nets=500 limit=10.0% within_c=72.4% within_r=90.8% median_c=-1.2% median_r=+0.5% sum_c=-0.7% sum_r=-0.1% worst_c=-43.2% worst_r=-47.1% excluded=0
   CHECK stage_margins PASS endpoints=200 worst=1.167 escaped=0 unmatched=0 loss_synthesis=0.309 loss_place=0.227 loss_cts=0.087 loss_route=0.059
   CHECK timing_models PASS tolerance_ps=10 ports=519 worst_ps=7.4 slow=7.4 typical=4.5 fast=4.6 missed=0

Not run
-------

The release run (``--release``) was not repeated on this layout, so the kit's extra DRC rules were run on
neither. Density rules were not checked and no metal fill is drawn.
