Release 1.2 trials
==================

The builds that decided release 1.2's layout settings, from the commits between 7d8e8e3 and 2f775e9, each a
full flow run with a pinned thread count (6 to 8). Each was judged at the global route or on its final layout
with ``scripts/cell_classes.tcl``, ``scripts/overhead_cells.tcl``, the routing-room route and, from trial A on,
``signoff run ... --only slack,electrical,parasitics,clocks`` on its folder. The baseline is release 1.0's
layout rebuilt from the folded sources (identical views, release 1.1 adds 6 cells).

Causes first
------------

``scripts/overhead_cells.tcl`` on release 1.0's final layout broke down the 12,451 cells that the review counts:

* **Hold, 2,991 cells.** 1,045 delay SRAM inputs (``A_DIN`` 861, ``A_ADDR`` 174, enables 10), 1,199 register
  data inputs, 668 scan inputs and 79 logic pins. 2,762 of them are ``buf_2``, because the delay cells were on
  the list of cells kept out.
* **Repair, 5,647 cells.** 4,394 of the 4,432 ``rebuffer`` cells were already there after placement: the timed
  global placement repairs as it goes (its log gives +8.7% area for it) and keeps the buffers. Only 433 of the
  ``rebuffer`` cells sit on a net tree that ends at an SRAM pin, so the long SRAM edges are not their cause.
* **Clock tree, 1,951 cells.** 54 clock gates of the RTL, 54 drive buffers beside them, 66 balance buffers and
  1,777 cells of the tree builder. The fanout limit of 8 binds on clock nets in the kit (Liberty's
  ``default_max_fanout``) and in the sign-off (its electrical check, on clocks too on this kit), but it did
  not set the size: the 1,273 leaf nets drove 3.6 sinks on average, because a cluster could span 60 um at
  most, and 289 inner nets drove one load.
* **Ties, 1,862 cells.** Repair gives every constant pin a tie of its own (RSZ-9912, 1,859 added at
  placement). The 4,296 reset pins of the flops without a reset were tied through a buffer tree that
  synthesis built under one tie cell, counted as logic.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells placed
     - Cell area (um2)
     - Result
   * - 1
     - no repair in the timed placement, synthesis buffers out, ties shared, hold with delay cells, clusters
       up to 120 um
     - 34,967 (global route)
     - 645,076
     - hold 2,991 to 1,081, clock tree 1,951 to 1,581; ties shared after repair, which had built buffer
       trees on the constant nets
   * - 2
     - and only the delay cells kept out
     - 35,969 (global route)
     - 600,153
     - flops take ``sdfrbpq_1``; hold repair took ``buf_1`` (1,256 of 1,675)
   * - 3, 4
     - ties shared before repair, hold repair with the delay cells alone
     - 35,984
     - 607,171
     - the SRAMs' BIST pins and ``res_data[63:56]`` hung on the scan chain ends: without synthesis buffers
       the scan_out ports' nets had joined the constant net, and stitching put the chain-end gates on it.
       Buffers at ports now stay.
   * - 5
     - ties of both kinds shared, the flops' reset pins under one tie and a planned tree
     - 35,555 (global route)
     - 600,303
     - 245 tie cells; the global route kept 1 track of overflow
   * - 6
     - synthesis for area, slack spent for area, mouths 100 um at 35%, density 0.58
     - 36,079
     - 606,728
     - setup +0.41 ns in the flow; the area goal and slack spending were taken out again
   * - sign-off 1
     - trial 5 with the mouths and density of trial 6, sweep write-back change in the RTL
     - 36,388
     - 612,685
     - sign-off setup +0.127 ns where the flow saw +0.666 ns: ``buf_1`` and ``a22oi_1`` drove 100 to 155 fF
       in the register read paths, which lose 0.5 ns at the sign-off's slow RC (capacitance 1.12 times the
       flow's extraction). Also: a tie net named like its cell, which the netlist reader refuses; 18 slew
       misses in the tie tree's upper levels; pins placed anew, so the frozen pins failed.
   * - 7
     - the weakest gates kept out again, the flops' freed
     - 35,246 (global route)
     - 644,098
     - third attempt on the cell count; area over the target
   * - A
     - half of each slew limit kept at every repair
     - 36,649
     - 616,234
     - sign-off setup +0.636 ns, hold +0.009 ns, skew 0.551 ns
   * - B
     - A with clusters up to 90 um
     - 36,518
     - 614,191
     - setup +0.571 ns, skew 0.487 ns
   * - C, D
     - A without ``buf_1`` and ``inv_1``, with clusters up to 120 and 90 um
     - stopped
     - 
     - the global route kept 1 and 3 tracks of overflow, under the straps beside the strips' pin edges
   * - E
     - C with the rails' via stacks left out at the mouths
     - 36,331
     - 628,397
     - no overflow; sign-off setup +0.883 ns; 4 tracks over with every adjustment 0.10 higher
   * - F
     - E with via stacks left out beside the whole column, a third of each slew limit
     - 35,980
     - 625,970
     - setup +0.742 ns, hold +0.032 ns; 3 tracks over at +0.10
   * - G
     - F with half of each slew limit and ``inv_1`` free again
     - 36,412
     - 618,554
     - setup +0.727 ns, hold +0.075 ns, skew 0.541 ns; 8 tracks over at +0.10
   * - H
     - G with the pins of release 1.1 and the rows beside the column at 35%
     - 36,646
     - 620,200
     - setup +1.028 ns, hold +0.075 ns, skew 0.472 ns, frozen abstract 4 of 4; 6 tracks over on 4 gcell
       edges at +0.10.
   * - sign-off 3
     - H with the via stacks' landing pads dropped too (H had left them behind, cut off)
     - 36,439
     - 617,695
     - no overflow at +0.10, stage margins met; but with every stack in the band gone, four straps had no
       connection at all: the sign-off's grid and LVS found VDD and VSS in three pieces each
   * - K
     - stacks kept beside the middle of each strip, more than 30 um from its edges
     - 
     - 
     - 1 track of overflow at the flow's adjustments, at the top of mouth M
   * - L
     - stacks kept only in the top 30 um of the core
     - 
     - 
     - 399 tracks over at +0.10; dropped
   * - M
     - K with the mouths at 30%
     - 
     - 
     - no overflow at the flow's adjustments nor at +0.10; flow setup +1.139 ns. Taken as release 1.2.

Figures of trials 1 to 7 are the flow's own; from A on, setup, hold and skew are the sign-off's. The areas are
the sum of the cell table without fill and macros, which the sign-off's ``cell_area_um2`` matched within
0.1% where both were read.

What stays open
---------------

* **Cells placed.** No trial came under 34,000. The count follows the cells that do logic and the fanout limit:
  the weakest drives save 45,000 um2 (flops 41,000) but cost about 1,500 cells in logic and slew repair, and
  keeping them out (trials 1 and 7) misses the area target. Synthesis for area (trial 6) gave no fewer cells.
* **Routing room.** Release 1.0's layout gives 2 tracks over on 2 gcell edges with every adjustment 0.10
  higher. Trials E to H gave 3 to 8, in the gcells beside the strips west of the column, where the vertical
  capacity with the raised adjustments was 2 to 8 tracks. Sign-off 3 and trial M gave none.
* **Stage margins.** On layout H the losses of the 200 worst endpoints were 0.370, 0.329, 0.225 and 0.041 ns
  from synthesis, placement, the tree and the global route, against margins of 0.50, 0.35, 0.15 and 0.10 ns,
  so the tree's loss was over its margin. Margins derived again from those losses (0.50, 0.45, 0.35, 0.15 ns,
  trial I) moved the losses to 0.528, 0.597, 0.220 and 0.212 ns, and margins over both layouts (0.65, 0.70,
  0.35, 0.35 ns, trial J) to 1.532, 1.294, 1.124 and 0.290 ns, with the worst final slack falling from 1.107
  to 0.949 and 0.791 ns. A margin that is spent by repair moves the endpoints that the next layout's check
  looks at, so the check did not converge, and release 1.2 keeps release 1.0's margins.
* Trials C to H were judged without a detailed route where the global route stopped them; trials 1 to 7 were
  never signed off, and none of the trials ran the DRC or LVS decks.
