Release 1.1
===========

``make THREADS=8 signoff`` in a fresh clone of commit aba71df, with ``build`` a link to an empty folder, then
``signoff run --release`` on both configurations in that clone, each with its own output folder. The make run
built the frozen block from the RTL to its views, then the ECO ``CTRL.GATE_OPEN`` on the frozen block's final
database, ran the own checks on both layouts and both sign-off configurations, in 3,080 s. It ended with an
error, as planned, because the own check ``rc_fit`` fails (``signoff/pending``). CI (``.ci/run`` with an empty
HOME) passed on the same commit in 447 s, the ECO's function checks and mutants included.

Sign-off and release
--------------------

.. code-block:: text

   signoff run signoff/meuse_psfp.toml
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/meuse_psfp_gate_open.toml
   PASS  frozen       5 of 5 items passed, 204 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meuse_psfp_gate_open: 32 passed; not applicable: levels, faults

   signoff run signoff/meuse_psfp.toml --release
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  drc          3 of 3 items passed, 616 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/meuse_psfp_gate_open.toml --release
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed, 623 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS meuse_psfp_gate_open: 32 passed; not applicable: levels, faults

Frozen block and ECO'd block
----------------------------

All figures are from the sign-off of this run, and the clock, scan and reset figures from the own checks in
it. The ECO'd block's frozen check gave ``cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=27``; its fill is not counted, and 11 fill cells were removed where the new cells went.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block
     - ECO'd block
   * - Setup slack, func, slow / typical / fast (ns)
     - +1.095 / +2.771 / +3.440
     - +1.095 / +2.771 / +3.440
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.216 / +0.133 / +0.077
     - +0.216 / +0.133 / +0.077
   * - Setup and hold slack, shift, worst (ns)
     - +26.06 and +0.077
     - +26.06 and +0.077
   * - Cells placed, no fill; registers
     - 38,954; 4,547
     - 38,960; 4,548
   * - Cells synthesized (files.synth)
     - 28,266
     - 28,302, the patched RTL
   * - Cell area (um2), utilization routed
     - 677,281, 56.42%
     - 677,397, 56.43%
   * - Wire length (m), vias
     - 3.5312, 306,891
     - 3.5337, 307,067
   * - Signal nets
     - 39,975
     - 39,981
   * - Power on the workload (mW)
     - 36.82
     - 36.83
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.120% / 0.117%
     - 0.120% / 0.117%
   * - ``clk`` insertion and skew, slow / fast (ns)
     - 2.198 / 0.436, 0.937 / 0.196
     - 2.198 / 0.436, 0.937 / 0.195
   * - Scan chains, flops, longest
     - 9, 4,547, 558
     - 9, 4,548, 558
   * - Throughput, latency (cycles)
     - 2.0, 16
     - 2.0, 16 (15 for back-to-back headers with ``GATE_OPEN`` set)

The frozen block came out equal to the record Clean sign-off II, and its committed views passed ``rebuilt``.
The ECO'd block passed ``rebuilt`` against ``views/gate_open``. Its equivalence check proved the ECO'd netlist
against the patched RTL as synthesized again (``equiv``), and against the RTL itself (``rtl``), and the
project's own proof of its final netlist against the patched RTL passed too. The paths through the new cells
keep at least 2.96 ns of setup and 0.171 ns of hold (the record ECO gate_open), so both blocks share their
worst paths. The mouth usage from a global route of every net is the same on both layouts.

Not run or not met: the own check ``rc_fit`` (72.4% C and 90.8% R within 10%, pending), the kit's extra DRC
rules and the density deck (not in the release run, no fill drawn), stuck-at coverage. The timing models of
the two blocks differ (the integration notes, Views).
