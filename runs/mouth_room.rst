Channel mouths, release 1.4
===========================

Both filter banks' captured words left channel F westward, because the bank select and the table read-back
select were taken in the west region. The meter's channel M held the token write data, which is loaded from
the control unit and read by the update stages, both in the west, and logic joined to the capture registers
there put its outputs on the mouth beside the registers' own nets. We moved one registered select and one
64-bit read mux into channel F (``rtl/psfp_filter.sv``, kept as ``release/1_4/bank_select.patch``), kept the
meter's write data and all joined logic out of channel M (``closed_channels`` in the grade's settings), and
removed ``route_overflow_allowed``, so the detailed route now starts only from a global route without
overflow.

The select loads in FRD and in each read-back's capture cycle. A frame reads the word in CHK and a read-back
two cycles after its address cycle, each in the cycle after its own capture, so the select equals the old
``frd_bank`` or ``access_bank_held`` in every cycle where a reader takes the word. The new assertion in
``psfp_filter`` states the invariant that this rests on: no read-back is captured in a cycle with
``frd_valid``.

Release 1.4 was built by ``make THREADS=4 final`` from synthesis at commit 1d724a8. Release 1.3's layout is
the grade's build of that release, measured with the same scripts, and rows that name the record take their
figures from the record Release 1.3.

Mouth demand
------------

``make mouth-demand`` (``DEMAND_STAGE=5_1_grt``) counts the nets with a pin in a channel and a pin west of the
column, and the horizontal tracks across the column's west edge between the channel's pin edges on Metal1,
Metal3 and Metal5. Free tracks exclude those under the supply rails. Capacity and usage are the global route's,
summed over the gcells just west of the edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Free tracks
     - Route capacity
     - Nets, release 1.3
     - Nets, release 1.4
     - Route usage, 1.3 / 1.4
   * - S01
     - 411
     - 465
     - 205
     - 212
     - 297 / 318
   * - S23
     - 408
     - 465
     - 270
     - 285
     - 387 / 414
   * - F
     - 411
     - 462
     - 270
     - 224
     - 363 / 326
   * - M
     - 1,233
     - 1,389
     - 774
     - 348
     - 1,217 / 533
   * - R
     - 1,207
     - 1,335
     - 506
     - 518
     - 883 / 904

The largest groups at F and M:

.. list-table::
   :header-rows: 1

   * - Channel
     - Group
     - Release 1.3
     - Release 1.4
   * - F
     - captured words of both banks
     - 104
     - 0
   * - F
     - bank select read mux
     - (none)
     - 60
   * - F
     - control unit cells in the channel, in and out
     - 49
     - 39
   * - M
     - logic cells in the channel driving west
     - 252
     - 7
   * - M
     - configuration and state capture registers
     - 175
     - 130
   * - M
     - token write data, in and out
     - 128
     - 0

Routing room
------------

The release target routes every net again with each layer's adjustment raised by 0.10. On a routed stage
the router kept every wired net as it was and stored no markers of its own, so ``scripts/mouth_usage.tcl``
reported the congestion markers that the ECO's incremental route had left. The ECO's repair log gives the
same figure for its global routes in memory, 544 tracks on release 1.3. The script now takes the wires out and clears the markers before
its route. At +0.30 it reads 1,229 tracks on release 1.4's global route stage and 968 on its final layout, so
the route on a routed stage does count.

.. list-table::
   :header-rows: 1

   * - Route at +0.10
     - Release 1.3
     - Release 1.4
   * - ``5_1_grt``
     - 22 (M 12, S23 10)
     - 21 (S23 21)
   * - ``6_final``, wires taken out
     - 15 (M 8, S23 7)
     - 14 (S23 14)
   * - ``6_final``, as the old script read it
     - 544
     - (not kept)
   * - Global route of the flow
     - 0, with 4 allowed
     - 0, none allowed

F and M have room at +0.10. The 14 tracks left are horizontal, in the first gcell columns inside channel S23.

Timing, area and power
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup / hold after the clock tree
     - +0.091 / +0.050 ns
     - +0.264 / +0.050 ns
   * - Setup / hold at global route
     - +0.059 / +0.057 ns
     - +0.269 / +0.061 ns
   * - Final, sign-off RC (``corner_slacks.tcl``), slow setup / fast hold
     - +0.1307 / +0.0445 ns
     - +0.2826 / +0.0392 ns
   * - Sign-off ``slack`` group, setup / hold
     - +0.111 / +0.029 ns (record Release 1.3)
     - +0.301 / +0.033 ns
   * - ``clk`` insertion and skew, slow (``check-clock``)
     - 2.151 / 0.520 ns (record Release 1.3)
     - 2.645 / 0.541 ns
   * - Clock tree and hold cells
     - 1,574 and 824
     - 1,634 and 1,087
   * - Cell area (``reports/cells.txt``, no fill or macros)
     - 636,798 um2
     - 634,869 um2
   * - Power on the workload (sign-off ``power``)
     - 39.63 mW (record Release 1.3)
     - 39.94 mW
   * - Detailed route and ECO faults, antenna
     - 0, 0
     - 0, 0

A first version of the select loaded on every ``clk`` edge. That flop was the only ``clk`` sink in channel F,
and its build had 1,856 clock tree cells and 40.01 mW, over the 40.0 mW goal. The gated select replaced it.

Checks
------

- Bench, coverage and mutants (``make ci-function``): 16 of 16, 3 of 3, 27 of 30 and 19 of 20 caught. The four
  survivors are release 1.3's (mutants 10, 15, 21 and 105). Mutant 14 of the draw falls on the new mux and is
  caught. Two mutants of the select that we made by hand, read-back bank dropped and read-back load dropped,
  each fail the ``apb`` bench.
- ``equiv-synth`` and ``equiv-place`` pass. ``check-sram-enables``, ``check-apb-ready``, ``check-reset``,
  ``check-cycle-ns``, the scan shift and capture checks, the floorplan rules and gate, and ``check-clock``
  pass, and each ``-bad`` twin catches its case.
- The sign-off's ``slack``, ``electrical`` and ``power`` groups pass. The whole sign-off was not run.

Open points
-----------

- ``clk`` arrives 0.49 ns later at the latest sink, within the 2.7 ns limit by 0.055 ns. The tree builder
  made an 11-level tree with a slow root branch on this placement, against 8 levels on release 1.3's. The
  mean arrival that the port budgets count from has moved with it, so the integration notes and the views
  must be made again before the chip takes this release.
- The committed views under ``views/grade_135`` are release 1.3's, so the sign-off's rebuilt check will fail
  until ``make views-commit`` is run on this layout.
- Routing room at +0.10 still fails at S23 (14 tracks). Its largest groups are the way captures (91 nets)
  and the inputs of the lookup logic in the channel (61).
- Power is 0.06 mW under its goal.
