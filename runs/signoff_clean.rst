Clean sign-off
==============

``make THREADS=4 signoff`` in a fresh clone of commit 809c34f, with ``build`` a link to an empty folder. It ran
synthesis, every layout stage, the ECO stage, the GDS, the views, the feed points, every own check and the whole
sign-off in one go, in 1,319 s. The flow is the closure layout's (the record Closure), and it came out the same:
the committed views passed the sign-off's ``rebuilt`` check byte for byte.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 66 s
   PASS  slack        39 of 39 items passed, 66 s
   PASS  drc          3 of 3 items passed, 1057 s
   PASS  lvs          11 of 11 items passed, 502 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - +1.100 / +2.680 / +3.365
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.277 / +0.145 / +0.068
   * - Setup and hold slack, shift, worst (ns)
     - +25.98 and +0.068
   * - DRC markers, router violations
     - 0, 0
   * - IR drop
     - 0.104% (1.25 mV)
   * - Power on the workload
     - 37.7 mW
   * - Cells synthesized, placed
     - 28,256, 40,041
   * - Utilization after routing
     - 57.1%
   * - Wire length
     - 3.685 m
   * - Mutants, all and control
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.8%, 99.4%

The sign-off's own clock figures (arrival at the mean, a skew of 0.616 ns over every clock pin it times, clock
gates included) differ from the project's check, which takes the registers and SRAM clock pins alone.

Own checks
----------

.. code-block:: text

   CHECK clock_tree PASS stage=6_final limits=2.7/0.6 apb_clk.slow=1.255/0.103 apb_clk.fast=0.540/0.047 clk.slow=2.323/0.465 clk.fast=1.056/0.282
   CHECK rc_fit FAIL nets=500 limit=10.0% within_c=31.0% within_r=24.0% median_c=+16.6% median_r=+18.6% sum_c=+18.8% sum_r=+13.4% worst_c=+161.1% worst_r=-53.4% excluded=0
   CHECK stage_margins FAIL endpoints=200 worst=1.102 escaped=1 unmatched=0 loss_synthesis=1.982 loss_place=0.247 loss_cts=0.028 loss_route=-0.063
   CHECK lef PASS pins=556 straps=72 layers=Metal1/Metal2/Metal3/Metal4/Metal5/TopMetal1 edges=west:312,east:66,south:114,north:64 failed=0
   CHECK timing_models PASS tolerance_ps=10 ports=519 worst_ps=9.3 slow=9.3 typical=3.8 fast=2.7 missed=0

The reset, scan shift, scan capture, equivalence, floorplan rule and placement gate checks passed, and every
``-bad`` twin caught its case. ``make signoff`` therefore ended with an error after the sign-off: ``rc_fit``
and ``stage_margins`` fail, and both stand in ``signoff/pending``.

Not run here
------------

The scan capture check ran on the placed netlist in this run; on the routed netlist it ran separately on the
same layout (``make SCAN_STAGE=6_final check-scan-capture``, PASS, 1,074,304 of 1,164,032 bits judged). The
supply pitch and power window tables of the integration notes were not run again.
