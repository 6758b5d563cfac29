Routing room, release 1.4
=========================

Release 1.4 asks that a global route of every net on the final layout, with each layer's adjustment raised by
0.10, leaves no overflow. The grade's build at commit 60ff13e left 10 tracks on 9 gcell edges, all of them
horizontal. Nine tracks lay in channel S23, in the first three gcell columns inside the column's west edge
(x 770.4 to 792.0 um, y 1555 to 1613 um), and one lay in channel R, in the first column just under the
recovery strip's pin edge (x 770.4 um, y 180 to 187 um). We rebuilt that commit with ``make THREADS=4 final``
and got the seeded build's figures exactly (setup +0.170 ns, hold +0.046 ns, the same 10 tracks), so the
baseline below is that rebuild. The change was built the same way on commit f685b19.

Cause
-----

In the room route the horizontal layers of channel S23 were nearly full along its whole length, not only at
its mouth. Summed over Metal1, Metal3 and Metal5 the gcell columns from x 763 to 836 um carried 416 to 473
tracks each, against a raw capacity of 465. The nets through the worst edge were repair buffers, the compare
key (``u_stream_lookup/cmp_key``) and nets of the way SRAM wrappers.

Besides the captures and the compare logic that the region holds, channel S23 held 23 ``u_ctrl`` cells and 13
``remap`` cells that channel S01 did not have. They are the control unit's read-back mux for the ways, each an
``a22oi_1`` that takes one capture of S01 (way 1), one of S23 (way 2 or 3) and two selects from the control
unit, and drives the next mux stage in the west. For example:

.. code-block:: text

   u_ctrl\/_1555_ sg13g2_a22oi_1 S23@786,1598 : B1 = way 2 capture (S23@1119)  A2 = way 1 capture (S01@1122,1874)
                                               B2, A1 = selects from the west (x 647 to 663)  Y -> west

Global placement left these cells over the column between the two channels, and ``flow/lib/region_join.tcl``
adopted every cell east of the column's edge into the nearest region. In the channel they spread from x 786 to
1243 um, so each output and each select ran along the channel's horizontal tracks and crossed its mouth, beside
the captures that they read. ``region_grow.tcl`` never saw them, because they join after placement, and the
eviction of joined cells that put more nets on a mouth than they take off only runs on cells that the growth
added.

Channel R was crowded the same way, at its top rows. The adopted cells there were repair buffers (``load_slew``,
``fanout``, ``hold``, ``sram_input``) on nets whose loads are mostly west of the column.

Fix
---

``region_join.tcl`` takes a new setting, ``mouth_guarded_channels``. In a channel that it lists, a cell joins
only if it takes at least as many nets off the mouth as it puts on, which is the test that ``region_grow.tcl``
already applies to the cells it adds. A macro counts with the channel that its pin edge faces, and a cell on a
port net always joins, so that port buffers east of a region keep to it. A cell that is kept out is legalized
west of the column. Without the setting the file does exactly what it did, so releases 1.3 and older are not
changed. The grade sets ``mouth_guarded_channels {S23 R}``.

At placement 111 cells were kept out of S23 and 49 out of R:

.. code-block:: text

   region R: 252 repair cells joined
   region S23: 128 repair cells joined
   region R: 49 cells kept out at the mouth
   region S23: 111 cells kept out at the mouth

S23 now holds no ``u_ctrl`` or ``remap`` cell, and its ``load_slew`` buffers fell from 145 to 81. In R the
``load_slew``, ``fanout`` and ``hold`` cells fell from 320, 164 and 289 to 243, 126 and 250. The room route's
column sums dropped from 450 to 432 tracks at S23's mouth gcells and from 1,140 to 1,073 at R's.

We also tried two other versions:

- S23 guarded alone left 1 track at R, and the grade's global-route repair was taken back ("it cost hold
  slack"). The meter's update paths then lost 0.387 ns from placement and 0.283 ns from the tree stage
  (``u_meter/upd_excess_parts``), so check-margins failed, and final setup was +0.100 ns.
- S23 guarded with the recovery table's write data taken out of channel R (as M's token write data was) left 3
  tracks at the final layout, and check-margins failed with a loss of 2.419 ns from synthesis at
  ``u_ctrl/response_rdata[26]``. We did not look further into why, and the write data stays in R.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 60ff13e
     - f685b19
   * - Room route at +0.10, final layout (release-targets, routing_room)
     - 10 tracks on 9 edges (S23 9, R 1), FAIL
     - 0, PASS
   * - Room route at +0.10 on ``5_1_grt``
     - 9 tracks on 7 edges
     - 1 track on 1 edge (R, x 770.4 um, y 187 um)
   * - Peak at the mouths, final room route
     - S23 Metal5 106%, R Metal1 106%
     - 100% at every channel
   * - Flow's global route, overflow
     - 0
     - 0
   * - Setup / hold after the tree
     - +0.262 / +0.050 ns
     - +0.224 / +0.050 ns
   * - Setup / hold at global route
     - +0.106 / +0.043 ns
     - +0.202 / +0.055 ns
   * - Final, slow setup / fast hold (``corner_slacks.tcl``, sign-off RC)
     - +0.1700 / +0.0455 ns
     - +0.2301 / +0.0557 ns
   * - check-margins
     - FAIL, route loss 0.109 ns at ``config_held[39]``
     - PASS, route loss 0.058 ns at ``config_held[46]``
   * - spare-report
     - PASS, worst reach 146.1 um
     - PASS, worst reach 146.1 um
   * - check-clock
     - FAIL (clk skew 0.661 ns at slow, two filter bank offsets)
     - FAIL (clk skew 0.600 ns at slow, filter bank 0 offset budget)
   * - Cell area without fill and macros (``reports/cells.txt``)
     - not measured
     - 652,103 um2, 38,308 placed cells

Mouth demand on ``5_1_grt`` (``make mouth-demand DEMAND_STAGE=5_1_grt``), nets across each mouth and the
route's usage just west of it:

.. list-table::
   :header-rows: 1

   * - Channel
     - Free tracks
     - Nets, 60ff13e
     - Nets, f685b19
     - Route usage, 60ff13e / f685b19
   * - S01
     - 411
     - 215
     - 271
     - 312 / 347
   * - S23
     - 408
     - 287
     - 292
     - 403 / 387
   * - F
     - 411
     - 246
     - 261
     - 346 / 350
   * - M
     - 1,233
     - 344
     - 347
     - 563 / 556
   * - R
     - 1,207
     - 568
     - 508
     - 933 / 854

At S23 the 36 outputs of the read-back mux are gone from the table, and 37 more captures now cross westward to
the mux (``g_way.captured out`` went from 91 to 128). The count hardly changes, but those nets now end just
west of the mouth and no longer run along the channel. S01 carries the way 1 captures to the mux across its own
mouth and has room for them.

Stage margin at the meter's configuration capture
-------------------------------------------------

The route-stage loss at ``u_meter/config_held[39]$_DFF_P_/D`` was not wire. The register sits at the SRAM's
``A_DOUT[39]`` pin, and its D net has 0.000 ns of wire delay at every stage. ``make margin-breakdown`` on the
baseline split the loss from global route to the final layout as follows:

.. code-block:: text

   endpoint                                     step                loss   added    wire    load resized   clock   setup
   u_meter/config_held[39]$_DFF_P_/D            5_1_grt>6_final    0.109   0.000   0.000   0.001   0.000   0.107   0.002

The configuration SRAM is clocked ahead of its captures. On the global route's estimate its clock led the
capture clock by 0.217 ns (launch 1.903, capture 2.120 ns), and on extracted wires by 0.120 ns (1.732 and
1.851 ns). The offset chain of ``buf_2`` cells thus lost 0.1 ns of lead from the estimate to extraction. In
the new build the lead goes from 0.209 to 0.167 ns, and the loss there is 0.054 ns. The room fix does take
this endpoint under the margin, but only because the tree came out differently, not because it treats the
cause, which belongs to the SRAM clock offsets.

Not run
-------

- Releases 1.3 and older were not rebuilt. That they build byte-identically rests on reading the code, because
  the guard runs only where ``mouth_guarded_channels`` is set.
- The sign-off's ``slack`` and ``electrical`` groups, the equivalence checks, scan checks and the benches were
  not run on the new layout.
- The baseline's cell area is missing. Its ``reports/cells.txt`` listed 93,721 fill cells where the baseline's
  final stage placed 92,421, so make had kept a table of another build. We found that only after the
  baseline build had been replaced. The tables of the new build were deleted and made again before they were
  read.
- The check-clock failures were left to the clock tree work.
