Release 1.2
===========

``make THREADS=8 signoff`` in a fresh clone of commit b31e091, with ``build`` a link to an empty folder, then
``make THREADS=8 release-1.1`` and ``signoff run --release`` on the three configurations in that clone, each
with its own output folder. The first built release 1.2 from the RTL to its views, ran its own checks and its
sign-off, in 1,483 s. The second built release 1.0's frozen block from its copy of the sources, release 1.1's
ECO on it, their own checks and both sign-offs, in 2,789 s. Both make runs ended with an error, as planned,
because own checks in ``signoff/pending`` fail. CI (``.ci/run`` with an empty HOME) ran on the same commit:
it passed in 511 s.

Sign-off and release
--------------------

.. code-block:: text

   make THREADS=8 signoff                                  (release 1.2, 1,483 s)
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 120 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meuse_psfp_release_1_2: 32 passed; not applicable: levels, faults
   make THREADS=8 release-1.1                              (2,789 s)
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       5 of 5 items passed, 179 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS meuse_psfp_gate_open: 32 passed; not applicable: levels, faults

   signoff run signoff/meuse_psfp_release_1_2.toml --release    (610 s)
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 130 s
   PASS  drc          3 of 3 items passed, 607 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS meuse_psfp_release_1_2: 32 passed; not applicable: levels, faults
   signoff run signoff/meuse_psfp.toml --release                (595 s)
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/meuse_psfp_gate_open.toml --release      (722 s)
   PASS  frozen       5 of 5 items passed, 180 s
   SIGNOFF PASS meuse_psfp_gate_open: 32 passed; not applicable: levels, faults

Release 1.1 against release 1.2
-------------------------------

Sign-off figures of both releases, and the project's own tables from the same runs: the cell table and the
table of cells that do no logic (``reports/cells.txt``, ``reports/6_final_overhead.txt``), the clock check,
the power windows (``make power-figures``) and the mouth tables. Release 1.1's power windows are those of the
integration notes (run ``power``, on release 1.0's layout, which the ECO left as it was).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Logic, registers, scan cells
     - 19,775, 4,548, 2,150
     - 22,331, 4,550, 966
   * - Clock tree: clock gates, their drive buffers, balance buffers, builder's buffers
     - 1,951: 54, 54, 66, 1,777
     - 1,603: 54, 54, 330, 1,165
   * - Clock leaves, sinks a leaf on average
     - 1,273, 3.6
     - 811, 5.6
   * - Hold cells, of them delay cells
     - 2,991, 0
     - 1,035, 877
   * - Hold cells at SRAM inputs, register data, scan inputs, other
     - 1,045, 1,199, 668, 79
     - 244, 525, 259, 7
   * - Repair cells, of them ``rebuffer``
     - 5,647, 4,429
     - 5,014, 1,699
   * - Tie cells, tie tree buffers
     - 1,862, none (about 600 synthesis buffers in logic)
     - 245, 621
   * - Reset tree
     - 36
     - 36
   * - Cells placed, no fill
     - 38,960
     - 36,401
   * - Cell area (um2), registers (um2)
     - 677,397, 297,068
     - 619,079, 289,702
   * - Utilization routed
     - 56.4%
     - 54.6%
   * - Wire length (m)
     - 3.5337
     - 3.5930
   * - Power on the workload, clock, SRAM (mW)
     - 36.83, 4.8, 20.1
     - 32.48, 4.22, 16.65
   * - Power sustained back to back, clock, SRAM (mW)
     - 60.2, 7.1, 29.2
     - 58.62, 6.17, 29.19
   * - Power idle, clock, SRAM (mW)
     - 22.2, 3.6, 14.1
     - 15.92, 3.18, 8.28
   * - Setup slack, func, slow / typical / fast (ns)
     - +1.095 / +2.771 / +3.440
     - +0.823 / +2.765 / +3.344
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.216 / +0.133 / +0.077
     - +0.274 / +0.153 / +0.064
   * - Setup and hold slack, shift, worst (ns)
     - +26.06 and +0.077
     - +26.27 and +0.064
   * - ``clk`` insertion and skew, slow / fast (ns)
     - 2.198 / 0.436, 0.937 / 0.195
     - 2.233 / 0.450, 0.974 / 0.197
   * - ``clk`` mean arrival, slow / fast (ns)
     - 1.858 / 0.794
     - 1.851 / 0.796
   * - ``apb_clk`` insertion and skew, slow (ns)
     - 1.130 / 0.109
     - 1.051 / 0.098
   * - Static IR drop, ``VDD``
     - 0.120%
     - 0.089%
   * - Global route with each adjustment 0.10 higher: overflow
     - 2 tracks on 2 gcell edges
     - none
   * - Synthesized cells (sign-off's count)
     - 28,302
     - 28,616

Mouths, from a global route of every net on each final layout at the flow's adjustments: the fullest gcell of
each layer and the number of full gcells. Release 1.2's mouth is 100 um wide (135 gcells at S01, S23 and F),
release 1.1's 80 um (117), so the counts are of different areas.

.. list-table::
   :header-rows: 1

   * - Mouth
     - Release 1.1: full gcells on Metal1 to Metal5
     - Release 1.2: full gcells on Metal1 to Metal5
   * - S01
     - 6, 1, 7, 1, 2
     - 7, 1, 5, 2, 1
   * - S23
     - 20, 7, 15, 11, 5
     - 4, 2, 15, 3, 4
   * - F
     - 11, 11, 1, 12, 0
     - 6, 3, 4, 5, 1
   * - M
     - 68, 20, 21, 16, 7
     - 45, 58, 28, 25, 11
   * - R
     - 36, 9, 12, 4, 8
     - 22, 4, 9, 5, 4

Every mouth still has full gcells at the flow's adjustments, but with every layer cut a further 10% the route
of release 1.2 has no overflow. Mouth M has more full Metal2 gcells than before, while its Metal1 count fell.

Own checks
----------

Release 1.2's own checks in the same run, each with its bad input caught where it has one:

.. code-block:: text

   2_floorplan, 3_place, 6_final: 0 rules failed; gate func and shift: 0 rules failed
   CHECK reset_x PASS views=rtl,rtl_unknown,synth,synth_unknown   (and rtl, final on the routed netlist)
   CHECK sram_enables PASS macros=9 read_in_write=0 unknown_cycles=0
   CHECK scan_shift PASS views=3_place chains=9 flops=4550 longest=558   (and views=6_final)
   CHECK scan_capture PASS views=3_place ... judged=1085760 unknown=79040   (and views=6_final)
   EQUIV synth PASS, EQUIV place PASS, EQUIV final PASS (equivalent)
   CHECK clock_tree PASS clk.slow=2.233/0.450 clk.fast=0.974/0.197 apb_clk.slow=1.051/0.098
   CHECK lef PASS pins=556 straps=72
   CHECK timing_models PASS tolerance_ps=10 worst_ps=5.4
   TARGET tie_cells PASS value=245 max=300
   TARGET routing_room PASS value=0 extra=0.10 max_overflow=0
   TARGET placed_cells FAIL value=36401 max=34000
   CHECK rc_fit FAIL within_c=63.6% within_r=79.6%
   CHECK stage_margins FAIL worst=1.139 loss_synthesis=1.415 loss_place=1.536 loss_cts=0.124 loss_route=0.138

The mutant draw of the sign-off caught 27 of 30 (one more proved equivalent, one set aside by its rule) and
20 of 20 in control logic; its survivor outside those is the request synchronizer without its reset, which
the proof ``request_sync_no_reset`` answers. Coverage was 99.8% of lines and 99.4% of branches.

Not run or not met: the own checks ``rc_fit``, ``stage_margins`` and the target ``placed_cells`` (pending),
the kit's extra DRC rules and the density deck (not in the release run, no fill drawn), stuck-at coverage.
