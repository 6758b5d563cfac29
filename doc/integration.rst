Meuse-PSFP integration notes
============================

``meuse_psfp`` is a hard block of 1,586.40 by 2,060.10 um in IHP SG13G2. It holds nine SRAM macros in a column
against its east edge and about 38,000 cells. These notes give what the chip needs to place, supply, time and
clock it. The current release is 1.8, in both grades (section The 135 MHz grade, Release 1.8). ``make views``
makes the grade's views in ``build/meuse_psfp_135/views`` and ``make part-115`` the 115 MHz part's in
``build/meuse_psfp_115/views``; the sections below give each earlier release in turn.

Release 1.1 is this block with ``CTRL.GATE_OPEN`` added as an ECO (``eco/gate_open``). Its views are made by
``make eco-gate-open`` in ``build/meuse_psfp_gate_open/views`` and committed in ``views/gate_open``. Its LEF
and its SDC files equal the frozen block's, and its scan description has one flop more, after
``u_ctrl/unknown_drop`` in its chain (558 flops there). The figures below are those of the frozen block. The
ECO moved no cell, and its setup, hold, IR drop and power match the frozen block's (the record Release 1.1),
but its timing models are not the frozen block's. In the typical model 673 table values differ by more than
1% and 0.5 ps, the largest by 93 ps in the hold constraint of ``hdr_data[45]`` at the largest input
transition. We did not trace that pin's change, so the chip must time release 1.1 with its own views.

Release 1.2 is a new layout of release 1.1's function inside release 1.1's outline, with its ports, pin shapes
and pin order (the sign-off's frozen check). Its views are made by ``make views`` in
``build/meuse_psfp_release_1_2/views`` and committed in ``views/release_1_2``; the chip takes these for
release 1.2. The LEF keeps every pin and strap as release 1.1 has them, and its obstructions follow the new
routing. The clock's insertion at the slow corner is 2.233 ns at the latest sink, against 2.198 ns in release
1.1, within the 2.7 ns that the chip's trees are built to, and its mean arrival, from which every port budget
counts, is 1.851 ns against 1.858 ns (fast 0.796 against 0.794 ns). The boundary paths therefore keep their
budgets within a few picoseconds; the later latest arrival lies at sinks inside the block. Idle power, with
both clocks running and no header, is in the Power section. The figures below are those of release 1.0 unless
a row names release 1.2.

The 135 MHz grade
-----------------

Release 1.3 is the same block at 135 MHz (7.407 ns at the slow corner), with the same function, outline, ports,
pin shapes, pin order and straps (the sign-off's frozen check against release 1.1's abstract). Its views are
made by ``make views`` in ``build/meuse_psfp_135/views`` and committed in ``views/grade_135``; the chip takes
these for the grade. Release 1.2 stays the 115 MHz part with the views in ``views/release_1_2``.

What the chip must change to take the grade:

* Clock ``clk`` at 7.407 ns at the slow corner, with the same 0.25 ns of setup uncertainty.
* The header and result budgets shrink with the period, and the gate vector keeps its 4.6 ns because its
  route across the die does not get shorter (table below). The APB and scan budgets stay.
* Software writes 0x768 to ``CYCLE_NS`` after every core reset, before traffic (below).
* An APB access to the meter state or recovery table can wait longer at full load (below).
* Power rises with the clock (below), and the chip's supply straps and IR budget should take the grade's
  figures.

.. list-table:: Port budgets of the grade, from the mean clock arrival
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``hdr_*`` (header bus, west)
     - ``clk``
     - 3.24
     - 3.24 (``hdr_ready``)
   * - ``res_*`` (result descriptor, east)
     - ``clk``
     - 2.82 (``res_ready``)
     - 2.82
   * - ``gate_state`` (north)
     - ``clk``
     - 4.6
     -
   * - ``apb_*`` (south)
     - ``apb_clk``, 20 ns
     - 8.0
     - 8.0

Clock insertion and the early SRAM clocks. ``make clock-insertion`` on the grade's final layout (run
``integration/clock``, the build of the release run) gives ``clk`` at 1.631 to 2.151 ns at the slow corner
(late arrivals, 0.520 ns of skew) and 0.648 to 0.880 ns at fast, within the 2.7 ns that the chip's trees are
built to. The mean arrival, from which every port budget counts, is 1.697 ns at slow and 0.681 ns at fast,
against 1.851 and 0.796 ns in release 1.2, so a chip that balances its registers to the block's mean must
clock the grade's boundary about 0.15 ns earlier at slow than release 1.2's. The five 512x64 SRAMs are clocked
0.30 to 0.40 ns ahead of their capture registers inside the block (the plan, Speed grade 135 MHz). None of them
lies on a boundary path, so the chip sees the offset only as the block's internal skew.

Release 1.4, the grade's tape-out base. Release 1.4 keeps release 1.3's function, outline, ports, pin
shapes, pin order, straps, port budgets and boot write. Its views are committed in ``views/release_1_4``, and
the chip must take these, not ``views/grade_135``, for the following:

* The timing models change with the new layout (clock arrivals below).
* The scan description changes. The nine chains hold 4,607 flops in place of 4,562, the 45 spare flops
  included, so chain lengths and order differ and test patterns must be made again from release 1.4's
  netlist.
* Power changes slightly (below).

``make clock-insertion`` on release 1.4's final layout in the release run (run ``integration/clock``) gives
``clk`` at 1.600 to 2.129 ns at the slow corner (late arrivals, 0.528 ns of skew) and 0.670 to 0.897 ns at fast,
with a mean of 1.715 ns at slow and 0.706 ns at fast, against 1.697 and 0.681 ns in release 1.3. A chip that
balances to the block's mean clocks release 1.4's boundary about 0.02 ns later than release 1.3's. The five
512x64 SRAMs are clocked 0.346 to 0.483 ns ahead of their capture registers, inside the block only.

``make power-figures`` in the same run (typical corner, the kit's typical SRAM models): 40.01 mW on the workload
(clock 6.81, SRAM 19.56), 73.99 mW back to back (clock 9.89, SRAM 35.82) and 20.44 mW idle (clock 5.30, SRAM
9.72), against 39.63, 73.75 and 19.98 mW for release 1.3. The 45 spare flops and their clock leaves take about
0.7 mW of it. Static IR drop is 0.098% (sign-off, chip straps every 100 um).

Release 1.5, the tape-out base closed. Release 1.5 keeps release 1.4's function, outline, ports, pin shapes,
pin order, straps, port budgets, boot write and scan chains (the same 4,607 flops in the same order). Its views
are committed in ``views/release_1_5``, and the chip must take these in place of release 1.4's, for these
changes:

* The timing models and the abstract's antenna figures change with the new layout.
* The port budgets' reference register differs, and the clock arrives later (below).
* Power rises by about 1 mW (below).

``make clock-insertion`` on release 1.5's final layout in its release run gives ``clk`` at 1.731 to 2.322 ns at
the slow corner (0.591 ns of skew) and 0.714 to 1.054 ns at fast, with a mean of 1.845 ns at slow and 0.776 ns
at fast, against 1.715 and 0.706 ns in release 1.4. A chip that balances to the block's mean clocks release
1.5's boundary about 0.13 ns later at slow than release 1.4's. The five 512x64 SRAMs are clocked 0.352 to
0.427 ns ahead of their capture registers, inside the block only.

``make power-figures`` in the same run: 41.00 mW on the workload (clock 7.85, SRAM 19.56), 75.58 mW back to back
(clock 11.61, SRAM 35.82) and 21.14 mW idle (clock 6.00, SRAM 9.72), against 40.01, 73.99 and 20.44 mW for
release 1.4. The block's power goal of 40.2 mW is missed (``signoff/pending``). Static IR drop is 0.140%
(sign-off, chip straps every 100 um). The spare flops are now clocked from existing leaves of ``clk``; a
metal-only change that uses one keeps its clock as it is.

Release 1.6, the tape-out base signed off. Release 1.6 keeps release 1.5's function, outline, ports, pin
shapes, pin order, straps, port budgets, boot write and scan chains (the same 4,607 flops in the same order).
Its views are committed in ``views/release_1_6``, and the chip must take these in place of release 1.5's:

* The timing models and the abstract's antenna figures change with the new layout.
* The clock arrives later (below), which moves the port budgets' reference.
* Power falls by about 1 mW, to the block's goal (below).

``make clock-insertion`` on release 1.6's final layout in its release run gives ``clk`` at 1.823 to 2.389 ns at
the slow corner (0.566 ns of skew) and 0.785 to 1.062 ns at fast, with a mean of 2.016 ns at slow and 0.882 ns
at fast, against 1.845 and 0.776 ns in release 1.5. A chip that balances to the block's mean clocks release
1.6's boundary about 0.17 ns later at slow than release 1.5's. The five 512x64 SRAMs are clocked 0.326 to
0.417 ns ahead of their capture registers, inside the block only.

``make power-figures`` in the same run: 40.04 mW on the workload (clock 6.80, SRAM 19.56), 74.15 mW back to back
(clock 9.87, SRAM 35.82) and 20.42 mW idle (clock 5.31, SRAM 9.72), against 41.00, 75.58 and 21.14 mW for
release 1.5. The power goal of 40.2 mW is met. Static IR drop is 0.11% (sign-off, chip straps every 100 um).

Spare cells for metal-only changes. The spares are named ``spare_<cluster>_<cell>_<n>`` (clusters ``w0`` to
``w44`` in the west region, ``s01_*``, ``s23_*``, ``f*``, ``m*`` and ``r*`` in the channels), their ties
``spare_<cluster>_low_<n>``. A change must lift the dont_touch mark of each spare and tie net that it edits,
because the layout database refuses pin changes under it. A gate is used by moving its inputs off the tie net
and joining its output. A spare flop is used by moving ``D`` off its tie and taking ``Q`` to its loads, its
clock, reset, scan enable and chain link staying as they are. Every change that uses a flop changes what the
chain captures, so the test patterns must be made again.

Release 1.7, a metal-only ECO of release 1.6. Release 1.7 is release 1.6 with ``CTRL`` bit 3, ``SEQ_REQUIRED``,
made on release 1.6's spare cells in the metal and via layers alone (``eco/seq_required``; the interface
specification, APB register map). Every cell, spare and fill cell stays where release 1.6 placed it. What the
chip sees:

* Software: ``CTRL`` bit 3 resets to 0, is cleared by ``rst_n``, is kept through ``apb_rst_n`` and reads back
  as written. With it at 0 the block behaves as release 1.6, so software that never sets it needs no change.
  With it at 1, a frame of a stream that matched with ``RECOVERY_EN`` and carries no R-tag or HSR tag is
  dropped. A write of the bit with frames in flight takes effect in arrival order, as a write of
  ``GATE_OPEN`` does (the interface specification, Where requests meet).
* The queue manager: such a frame's descriptor has ``DROP`` 1 and ``REASON`` 11 (``NO_SEQUENCE``), its stream
  ID, ``HIT`` 1 and its priority, with ``SEQ_VALID``, ``SEQ`` and ``YELLOW`` 0. Reason 11 comes after
  ``NO_STREAM`` and before ``OVERSIZE`` in the verdict order, so a frame that is also oversize, outside the port
  mask or at a closed gate reports 11. A queue manager that decodes reasons must accept code 11; none of the
  codes 0 to 10 changes meaning.
* Masks: only Metal1 to Metal5 and Via1 to Via4 differ from release 1.6 (``make mask-layers``, the GDS of both
  layouts compared layer by layer after flattening; the block's GDS has 34 layers). Every layer below Metal1
  that the block draws (Activ, GatPoly, Cont, pSD and NWell), TopVia1 and TopMetal1, the pin, text and
  resistor-marker layers of every metal, and the DigiBnd, SRAM, diode-recognition and TEXT layers are
  unchanged, so new masks are needed for those nine layers only. The differences lie within x 518.7 to
  1,243.3 um and y 806.7 to 1,275.7 um.
* Views: ``views/release_1_7``. The LEF, the SDC files and the scan description equal release 1.6's (the edit
  moves no pin, strap or obstruction, and the used spare flop was already in its chain). The timing models
  differ, so the chip times release 1.7 with its own. The spare flop ``spare_w16_sdfrbp_0`` now holds
  ``SEQ_REQUIRED``, so its chain captures that bit and the test patterns must be made again.
* Clock, port budgets, supplies and the boot write of ``CYCLE_NS`` are release 1.6's: the ECO leaves the tree
  and every boundary path as they were. ``make eco-seq-required-power`` in the release run of release 1.7 gives
  the same power as release 1.6 to 0.01 mW: 40.04 mW on the workload, 74.15 mW back to back and 20.42 mW idle.

Release 1.8, both grades laid out again. Release 1.8 lays out the 135 MHz grade with release 1.7's function
and the 115 MHz part with release 1.2's, each on the qualified cell subset and with the mended local time (the
plan, Flow meter), inside release 1.1's outline, ports, pin shapes, pin order and straps (the sign-off's frozen
check). The chip takes ``views/release_1_8_135`` for the grade and ``views/release_1_8_115`` for the part, in
place of release 1.7's and release 1.2's:

* The timing models, the abstract's obstructions and antenna figures, and the scan descriptions change with
  the new layouts. The grade's nine chains hold 4,612 flops and the part's 4,550, in a new order, so the test
  patterns must be made again.
* Software sees the local-time rule alone: a header whose timestamp lies 2^20 ns or more behind the local time
  pulls it back. ``CTRL.SEQ_REQUIRED`` is in the grade as in release 1.7, and the part reads bit 3 as 0.
* ``make clock-insertion`` on the grade's final layout gives ``clk`` at 1.678 to 2.235 ns at the slow corner
  (0.557 ns of skew) and 0.725 to 0.971 ns at fast, with a mean of 1.849 ns at slow and 0.769 ns at fast,
  against 2.016 and 0.882 ns in release 1.6, so the grade's boundary is clocked about 0.17 ns earlier at slow.
  On the part it gives 1.830 to 2.199 ns at slow (0.369 ns) and 0.732 to 0.911 ns at fast, with a mean of
  1.879 and 0.768 ns, against 1.851 and 0.796 ns in release 1.2.
* Power on the workload at sign-off: 41.05 mW on the grade (release 1.6: 40.04) and 33.65 mW on the part
  (release 1.2: 32.48). The grade's power goal of 40.2 mW is missed (``signoff/pending``).
  ``make power-figures`` on the grade's final layout (typical corner, the kit's typical SRAM models, so these
  are estimates): 41.05 mW on the workload (clock 7.05, SRAM 19.56), 76.25 mW back to back (clock 10.26, SRAM
  35.82) and 20.78 mW idle (clock 5.49, SRAM 9.72), against 40.04, 74.15 and 20.42 mW for release 1.6. On the
  part it gives 33.65 mW (clock 5.09, SRAM 16.65), 60.42 mW (clock 7.34, SRAM 29.19) and 16.66 mW (clock 3.91,
  SRAM 8.28), against 32.48, 58.62 and 15.92 mW for release 1.2.

Release 1.9, both grades laid out again. Release 1.9 changes one condition of the recovery sweep in both grades
(the plan, Sequence recovery) and lays both out again inside release 1.1's outline, ports, pin shapes, pin order
and straps (the sign-off's frozen check). The chip takes ``views/release_1_9_135`` for the grade and
``views/release_1_9_115`` for the part, in place of release 1.8's:

* The timing models, the abstract's obstructions and antenna figures, and the scan descriptions change with
  the new layouts. The grade's nine chains hold 4,611 flops and the part's 4,550, in a new order, so the test
  patterns must be made again.
* Software sees one change: the recovery sweep does not time out a function whose ``ACCEPT_TIME`` lies 1 to
  32 units ahead of the local time. A pull-back of 2^21 ns or more, which a header that waited through a
  ``res_ready`` stall that long gives, leaves a larger lead, which the sweep takes as a timeout, so release 1.9
  can pass the second copy of a frame accepted just before such a pull-back. Release 1.10 mends this.
* ``make clock-insertion`` on the grade's final layout gives ``clk`` at 1.923 to 2.436 ns at the slow corner
  (0.512 ns of skew) and 0.815 to 1.044 ns at fast, with a mean of 2.029 ns at slow and 0.843 ns at fast,
  against 1.849 and 0.769 ns in release 1.8, so the grade's boundary is clocked about 0.18 ns later at slow.
  On the part it gives 1.683 to 2.173 ns at slow (0.490 ns) and 0.698 to 0.949 ns at fast, with a mean of
  1.735 and 0.725 ns, against 1.879 and 0.768 ns in release 1.8, so the part's boundary is clocked about
  0.14 ns earlier at slow.
* Power on the workload at sign-off: 40.54 mW on the grade (release 1.8: 41.05) and 34.04 mW on the part
  (release 1.8: 33.65). The grade's power goal of 40.2 mW is missed (``signoff/pending``).
  ``make power-figures`` on the grade's final layout (typical corner, the kit's typical SRAM models, so these
  are estimates): 40.54 mW on the workload (clock 6.96, SRAM 19.56), 75.12 mW back to back (clock 10.11, SRAM
  35.82) and 20.59 mW idle (clock 5.42, SRAM 9.72). On the part it gives 34.04 mW (clock 5.23, SRAM 16.65),
  61.33 mW (clock 7.66, SRAM 29.19) and 16.73 mW (clock 3.96, SRAM 8.28).

Release 1.10, both grades laid out again. Release 1.10 moves recovery onto the elapsed time in both grades
(the plan, Sequence recovery) and lays both out again inside release 1.1's outline, ports, pin shapes, pin order
and straps (the sign-off's frozen check). The chip takes ``views/release_1_10_135`` for the grade and
``views/release_1_10_115`` for the part, in place of release 1.9's:

* The timing models, the abstract's obstructions and antenna figures, and the scan descriptions change with
  the new layouts. The grade's nine chains hold 4,650 flops and the part's 4,588 (the 38 flops of the elapsed
  time are new), in a new order, so the test patterns must be made again.
* Software sees one change: ``ACCEPT_TIME`` holds bits 29:16 of the elapsed time, which no header moves, and the
  sweep compares it with that time (section Reset and clearing). A recovery entry that software writes is
  judged against the elapsed time since the core reset, which no register shows.
* ``make clock-insertion`` on the grade's final layout gives ``clk`` at 1.683 to 2.267 ns at the slow corner
  (0.584 ns of skew) and 0.680 to 0.931 ns at fast, with a mean of 1.876 ns at slow and 0.774 ns at fast,
  against 2.029 and 0.843 ns in release 1.9, so the grade's boundary is clocked about 0.15 ns earlier at slow.
  On the part it gives 1.815 to 2.236 ns at slow (0.422 ns) and 0.734 to 0.886 ns at fast, with a mean of
  1.861 and 0.753 ns, against 1.735 and 0.725 ns in release 1.9, so the part's boundary is clocked about
  0.13 ns later at slow.
* Power on the workload at sign-off: 41.43 mW on the grade (release 1.9: 40.54) and 34.38 mW on the part
  (release 1.9: 34.04). The grade's power goal of 40.2 mW is missed (``signoff/pending``).
  ``make power-figures`` on the grade's final layout (typical corner, the kit's typical SRAM models, so these
  are estimates): 41.43 mW on the workload (clock 6.97, SRAM 19.56), 76.89 mW back to back (clock 10.08, SRAM
  35.82) and 20.81 mW idle (clock 5.44, SRAM 9.69).
  On the part it gives 34.38 mW (clock 5.17, SRAM 16.65), 61.67 mW (clock 7.40, SRAM 29.19) and 16.91 mW
  (clock 3.99, SRAM 8.26).

APB access at full load. At 45 Gb/s of minimum frames (66.96 Mframes/s) against the grade's 67.5 M slots/s,
about one slot in 125 is idle. A read or write of the meter state or recovery table waits for an idle slot,
so it can hold ``apb_pready`` low for about 125 slots, 250 ``clk`` cycles or 1.85 us, about 93 ``apb_clk``
cycles. The other tables are reached in the free phase of their port and do not wait. At the 115 MHz part's
load of 54 Mframes/s one slot in sixteen is idle.

Power of the grade. ``make power-figures`` on the grade's final layout (the build of the release run; the
sign-off's power check at the typical corner, the kit's SRAM models at typical, so these are estimates):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2, 115 MHz (mW)
     - Grade, 135 MHz (mW)
     - Grade: clock, SRAM (mW)
   * - Workload as signed off
     - 32.48
     - 39.63
     - 6.59, 19.56
   * - Sustained, back to back
     - 58.62
     - 73.75
     - 9.86, 35.82
   * - Idle, every input still
     - 15.92
     - 19.98
     - 5.00, 9.72

The plan scaled release 1.2's 32.48 mW by 135/115 to 38.1 mW and set a goal of 40.0 mW, which the grade
meets with 0.4 mW to spare. The clock takes 6.59 mW against 4.22 mW, 2.4 mW more where scaling gives 0.7: its
tree is built from ``buf_8`` and ``buf_16`` to keep insertion within 2.7 ns, and the SRAM offsets and the padded
capture groups add about 90 buffers. The SRAMs take 19.56 mW, what scaling gives, so the reads of filtered
frames add little.

Boot write of ``CYCLE_NS``: see the subsection of that name under Registers.

Views
-----

``make views`` writes every view from the routed database, ``6_final.odb``. The abstract, the netlist and the
func constraints come from one session, the shift constraints from a second, and the parasitics and timing
model of each corner from a session with that corner alone, because with several corners loaded the fast model
took the slow corner's clock-to-output. ``make views-commit`` copies the views that the chip reads into
``views/``, and the sign-off's rebuilt check holds each of them to a fresh build (Liberty figures within 1% or
0.5 ps, the others equal). The netlist, the SPEF files and the GDS stay build results.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Kept in
   * - ``meuse_psfp.lef``
     - abstract: outline, signal pins on their edge and layer, the ``VDD`` and ``VSS`` TopMetal1 straps as pins,
       blockages over the die on Metal1 to Metal5, and on TopMetal1 between the straps
     - ``views/``
   * - ``meuse_psfp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, one cell ``meuse_psfp`` each
     - ``views/``
   * - ``meuse_psfp_func.sdc``, ``meuse_psfp_shift.sdc``
     - each mode's constraints as the block was timed, with the tree's reference pins
     - ``views/``
   * - ``meuse_psfp_model.sdc``
     - the func constraints without ``set_driving_cell``, from which the models were written
     - ``views/``
   * - ``meuse_psfp_scan.yaml``
     - scan chains and the shift protocol
     - ``views/``
   * - ``meuse_psfp.v``
     - netlist of the routed block
     - build
   * - ``meuse_psfp_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed block at each corner's RC
     - build

The TopMetal1 blockage stops 1.64 um (one spacing) short of every strap, so the chip's TopVia2 can land on
the straps anywhere along them. Nothing of the block lies on TopMetal2.

Timing models
~~~~~~~~~~~~~

The kit gives one set of extraction rules, at nominal. Like the sign-off, we take the slow corner at maximum RC
and the fast one at minimum RC as that extraction with its capacitance times 1.12 and 0.88, and the typical
corner at nominal. The models leave the ports' driving cells out, so the chip's own drivers count once.

Their setup and hold arcs already hold the block's 5% derates. Their delay arcs (clock-to-output) do not, so
the chip's derates apply to them as to any cell. The models leave out the exceptions written with ``-to``,
which bound the crossings between ``clk`` and ``apb_clk`` inside the block. The reset and scan
ports carry the arcs that the writer gave them, and we did not compare these with the block.

The block's boundary figures below are the worst port of each group, with each clock ideal at its pin, no
input slew and 20 fF on every output (from ``views_check/models.txt`` of the clean sign-off, on the layout of
the record Margins and RC).

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``hdr_*`` inputs
     - setup, hold
     - 1.227, 1.290
     - 0.724, 0.810
     - 0.449, 0.546
   * - ``hdr_ready``
     - clock-to-output, latest and earliest
     - 3.307, 2.561
     - 2.012, 1.568
     - 1.290, 1.002
   * - ``res_ready``
     - setup, hold
     - 0.174, 1.118
     - 0.104, 0.691
     - 0.057, 0.447
   * - ``res_valid``, ``res_data``
     - clock-to-output, latest and earliest
     - 5.566, 2.309
     - 3.340, 1.438
     - 2.125, 0.949
   * - ``gate_state``
     - setup, hold
     - -0.875, 1.255
     - -0.538, 0.783
     - -0.350, 0.500
   * - APB inputs
     - setup, hold to ``apb_clk``
     - 1.350, 0.490
     - 0.788, 0.316
     - 0.492, 0.212
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - clock-to-output to ``apb_clk``, latest and earliest
     - 2.485, 1.270
     - 1.518, 0.789
     - 0.970, 0.529

Scan description
~~~~~~~~~~~~~~~~

``meuse_psfp_scan.yaml`` is traced from the routed netlist by ``scripts/scan_chains.py``. It gives each chain's
clock (traced back through the tree and the clock gates to the port), its ``scan_in`` and ``scan_out``, its
length, its polarity and its flops in order from ``scan_in``. Chains 0 to 7 run on ``clk`` with 557 or 558 flops,
chain 8 on ``apb_clk`` with 90, 4,547 flops in all, and none inverts.

During shift ``scan_mode`` and ``scan_en`` are held at 1, ``rst_n`` and ``apb_rst_n`` at 1, and both clocks run
at 40 ns with their rising edges together. ``scan_in`` is driven ahead of each rising edge and ``scan_out`` is
valid after it. With ``scan_en`` at 0 every ``scan_out`` is 0.

Checks
~~~~~~

The clean sign-off (the record Clean sign-off II, commit 4066090) made the views and ran their checks on the
layout of the record Margins and RC, in ``make signoff``, whose sign-off run includes ``rebuilt``:

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result
   * - ``check-lef``
     - the LEF against the routed DEF: outline, each pin's name, direction, layer and place on the die's edge,
       every TopMetal1 strap of the DEF as a pin shape of its net, blockages that leave no part of Metal1 to
       TopMetal1 open to the chip, and no shape above TopMetal1
     - PASS: 556 signal pins (312 west, 66 east, 114 south, 64 north), 72 strap pieces (the ten straps
       over the east corridor stop at the strips' pin edges)
   * - ``check-models``
     - each corner's model, timed in a wrapper, against the block itself, extracted afresh at that corner, on
       the worst path of every port in the seven groups of the table above
     - PASS: 519 ports, 1,038 figures a corner, worst difference 7.4 ps slow, 4.5 typical, 4.6 fast
   * - ``check-lef-bad``
     - nine damaged copies of the abstract (a pin moved off the edge or along it, on the wrong layer, with the
       wrong direction or name, a strap dropped, a blockage on TopMetal2, Metal3 left open, a short outline)
     - every copy failed
   * - ``check-models-bad``
     - five damaged copies of the slow model (clock-to-output, hold and setup arcs moved by 15 ps, an arc
       removed)
     - every copy failed
   * - sign-off, rebuilt
     - the eight committed views against the build
     - PASS, 8 of 8

Both views of ``check-models`` get the same plain constraints: each clock ideal at its pin, a zero budget on
every port, no input slew, 20 fF on outputs, the 5% derates and no uncertainty. A slack then reads as the
port's setup, hold or clock-to-output time. Every difference was on the safe side but for at most 0.1 ps. The
largest come from the clock-to-output tables, which the model indexes at 2.6 and 46.8 fF and interpolates at
20 fF. The tolerance of 10 ps is a fifth of the 0.05 ns hold uncertainty of both clocks and 0.1% of the ``clk``
period, so an error that passes stays well inside the margin that the chip's uncertainty leaves.

Thirteen ports have no timed path in either view and were not compared: the unread ``apb_paddr[1:0]`` and
``apb_pprot``, and the reserved ``res_data[63:56]``, which are 0. The models were compared only at zero input
slew and a 20 fF load, not over their tables, and only in func mode; no model is written for shift. The
netlist and the SPEF files were read by these sessions but not compared with anything else, and the abstract's
antenna figures were not checked. The abstract has not been used in a chip-level route.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins. They are the TopMetal1 straps of the core grid, 3.0 um wide,
running north to south over the whole die height, one ``VDD`` and one ``VSS`` strap every 50.4 um with 10 um
between the two. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS`` inside the
block. Nothing of the block lies on TopMetal2.

The chip feeds the straps from TopMetal2 straps that run east to west across the block and drop vias onto every
TopMetal1 strap of their net. For a pitch P of each net, we take the chip's ``VDD`` straps to cross at P/2, 3P/2
and so on from the south edge, and its ``VSS`` straps half a pitch above them, at P, 2P and so on. Each crossing
is a feed point of the sign-off's static IR check. At 100 um these are the feed points that the sign-off uses,
which ``make feed-points`` writes. ``make ir-pitch`` writes them for each pitch and runs the sign-off's IR check
alone on each (run ``ir_pitch``, on the layout of the record Margins and RC). The drop is judged at the power
of the workload as signed off, 36.8 mW. The finest and the coarsest pitch were judged again at the power of the
back-to-back stretch of that workload, 60.2 mW (section Power).

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Workload
     - Feed points ``VDD`` / ``VSS``
     - ``VDD`` drop
     - ``VSS`` drop
     - Run
   * - 100
     - signed off
     - 667 / 634
     - 0.120% (1.44 mV)
     - 0.117% (1.41 mV)
     - ``ir_pitch/p100``
   * - 200
     - signed off
     - 317 / 317
     - 0.120% (1.44 mV)
     - 0.119% (1.43 mV)
     - ``ir_pitch/p200``
   * - 400
     - signed off
     - 159 / 158
     - 0.127% (1.52 mV)
     - 0.123% (1.48 mV)
     - ``ir_pitch/p400``
   * - 550
     - signed off
     - 128 / 96
     - 0.125% (1.50 mV)
     - 0.132% (1.58 mV)
     - ``ir_pitch/p550``
   * - 100
     - back to back
     - 667 / 634
     - 0.131% (1.57 mV)
     - 0.122% (1.47 mV)
     - ``ir_pitch/p100_sustained``
   * - 550
     - back to back
     - 128 / 96
     - 0.135% (1.62 mV)
     - 0.169% (2.03 mV)
     - ``ir_pitch/p550_sustained``

Every pitch that was run keeps the limit of 3% per rail by a factor of 17 or more. The search stopped at
550 um because the straps over the east corridor run only beside the channels, in pieces 130 to 410 um long,
and a coarser pitch can leave a piece without a crossing of its net. The chip's pitch per net must therefore
not exceed 550 um. The worst ``VDD`` point lies at y 877 um for the workload as signed off. The rails join the
straps by two-cut via stacks, which roughly doubled the ``VSS`` drop against the closure layout (0.056% at
100 um). The pitch table of the layout before closure (run ``row_halo``, whole-height straps only) reached
2,050 um with at most 0.95% drop.

The figures cover the block's grid alone, with ideal supplies at the feed points. The chip's own TopMetal2
drop, the vias from TopMetal2 down to TopMetal1 and the dynamic drop are not included.

Ports and budgets
-----------------

Signals enter and leave on Metal3 (west and east edges) and Metal4 (north and south edges). Every budget counts
from the mean arrival of its clock at the block's registers, which the SDC finds with ``at_mean_arrival`` once
the tree is built.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``hdr_valid``, ``hdr_last``, ``hdr_data``, ``hdr_port``, ``hdr_length``, ``hdr_timestamp``
     - west
     - ``clk``
     - 3.8
     -
   * - ``hdr_ready``
     - west
     - ``clk``
     -
     - 3.8
   * - ``res_ready``
     - east, at channel R
     - ``clk``
     - 3.3
     -
   * - ``res_valid``, ``res_data``
     - east, at channel R
     - ``clk``
     -
     - 3.3
   * - ``gate_state``
     - north
     - ``clk``
     - 4.6
     -
   * - ``apb_psel`` to ``apb_pprot``
     - south
     - ``apb_clk``
     - 8.0
     -
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - south
     - ``apb_clk``
     -
     - 8.0

Minimum delays are 0 on every port. ``rst_n`` and ``apb_rst_n`` are asynchronous and bounded to one ``clk``
period. In functional operation ``scan_en`` and ``scan_mode`` are held at 0, ``scan_in`` reaches no register and
``scan_out`` stays low. During shift both clocks run at 40 ns and every port has 10 ns of input and output delay.

Clock
-----

``clk`` enters at mid-height on the west edge and ``apb_clk`` on the south edge. Each has a tree of its own
inside the block, which reaches every register and SRAM clock pin. ``make clock-insertion`` measures the
arrival of the rising edge at these pins on the routed block, from the clock pin, with extracted parasitics and
the 5% derates (run ``integration/clock``, on the layout of the record Margins and RC):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest, early (ns)
     - Latest, late (ns)
     - Spread of late arrivals (ns)
     - Mean (ns)
   * - ``clk``
     - slow
     - 4,475
     - 1.566
     - 2.198
     - 0.436
     - 1.858
   * - ``clk``
     - fast
     - 4,475
     - 0.657
     - 0.937
     - 0.196
     - 0.794
   * - ``apb_clk``
     - slow
     - 90
     - 0.910
     - 1.130
     - 0.109
     - 1.021
   * - ``apb_clk``
     - fast
     - 90
     - 0.388
     - 0.484
     - 0.047
     - 0.436

The sinks of ``clk`` include the nine SRAM clock pins, which the leaf balance holds within the spread of the
flops. The mean is the constraints' own figure, taken midway between early
and late at each register.

Every port budget counts from that mean. The constraints call ``at_mean_arrival`` once the tree is built, which
names as reference pin the register whose arrival lies nearest the mean at every corner (``u_parser`` register
``hash_key[24]`` for ``clk``, 1.857 ns slow and 0.795 ns fast, and ``u_apb`` register ``request_addr[7]`` for
``apb_clk``, 1.019 ns and 0.436 ns, in this run).
An input budget of 3.8 ns thus lets the chip present data up to the mean arrival plus 3.8 ns after the launch
edge, and an input minimum of 0 asks it to hold the previous data until the mean arrival. An output
budget of 3.3 ns promises the chip data at the pin one period plus the mean arrival less 3.3 ns after the launch
edge, and the block meets that with the 0.25 ns setup uncertainty to spare. The chip's tree must therefore reach
its own registers on these paths at the block's mean arrival, within the chip's own skew. The times at the pin
follow:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ns)
     - Valid at the pin by, slow (ns)
     - Valid at the pin by, fast (ns)
   * - ``hdr_*`` inputs
     - ``clk``
     - 3.8 in
     - 5.66
     - 4.60
   * - ``res_ready``
     - ``clk``
     - 3.3 in
     - 5.16
     - 4.10
   * - ``gate_state``
     - ``clk``
     - 4.6 in
     - 6.46
     - 5.40
   * - ``hdr_ready``
     - ``clk``
     - 3.8 out
     - 6.75
     - 5.69
   * - ``res_valid``, ``res_data``
     - ``clk``
     - 3.3 out
     - 7.25
     - 6.19
   * - APB inputs
     - ``apb_clk``
     - 8.0 in
     - 9.02
     - 8.44
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - ``apb_clk``
     - 8.0 out
     - 13.02
     - 12.44

Times count from the launch edge at the block's clock pin. The
budgets are those that the timer held (``scan_in`` has 4.0 ns on ``clk`` and 8.0 ns on ``apb_clk`` in function
mode and is never selected there).

The timing models carry the same delays in their arcs, so a chip timed with them needs no figure from these
tables.

Power
-----

The sign-off's power check runs the workload of the testbench on the routed netlist, with extracted parasitics
at the typical corner, and counts the activity of every pin. ``make power-figures`` runs that check once as
signed off and three times on a window of a bench run (run ``power``, on the layout of the record Margins
and RC). A
window is set in a configuration copy that adds only ``workload``, ``from_ns`` and ``to_ns`` under
``[power]``, so the design, the bench and the check are unchanged.

.. list-table::
   :header-rows: 1

   * - Case
     - Bench run and window
     - Total (mW)
     - Clock (mW)
     - SRAM (mW)
     - Run
   * - Workload as signed off
     - ``test=workload``, whole run, 0 to 258.0 us
     - 36.8
     - 4.8
     - 20.1
     - ``power/workload``
   * - Sustained, back to back
     - ``test=workload``, 84.8 to 154.3 us
     - 60.2
     - 7.1
     - 29.2
     - ``power/sustained``
   * - Idle
     - ``test=apb``, 1,947.1 to 2,120.4 us
     - 22.2
     - 3.6
     - 14.1
     - ``power/idle``
   * - Idle, second window
     - ``test=meter``, 277.1 to 296.6 us
     - 22.1
     - 3.6
     - 14.1
     - ``power/idle_check``

Leakage is 0.01 mW in every case. The whole workload run includes configuration, gaps and register traffic, so
the chip should budget its supply for the sustained figure. That is the stretch of 4,000 back-to-back headers,
one header every two cycles of ``clk`` at 115 MHz.

The windows were found by a probe that wraps the testbench and is built in Verilator as the sign-off builds the
bench, so its times are those of the sign-off's own run (both end the workload run at 257,984.998 ns). The
sustained window runs from the first to the last beat of the longest stretch of header beats with gaps of at
most four cycles. An idle window is the longest stretch of a run in which no input but the two clocks changes,
``res_valid`` stays low and ``hdr_ready`` stays high, less its first 64 cycles, which leave time for the last
register write to cross from ``apb_clk`` and for the pipeline to drain. The longest such stretch is the
20,000-cycle wait of the APB run, after ``CYCLE_NS`` was written. The second window, in the meter run, gives the
same figure within 0.5%.

At idle the two clocks still run, and the sweep takes every idle slot to read the meter state and the recovery
table and update the entries that are due. Those two SRAMs draw about 7 mW each at idle, more than during the
workload, and make up 14.1 mW of the 22.2 mW. The block has no idle mode that stops them.

In release 1.2 a sweep writes an entry back only when it changes it, so an idle slot makes one access on each
of the two SRAMs instead of two. ``make power-figures`` on release 1.2's layout, with the same windows, gave:

.. list-table::
   :header-rows: 1

   * - Case, release 1.2
     - Total (mW)
     - Clock (mW)
     - SRAM (mW)
     - Run
   * - Workload as signed off
     - 32.48
     - 4.22
     - 16.65
     - ``power/workload``
   * - Sustained, back to back
     - 58.62
     - 6.17
     - 29.19
     - ``power/sustained``
   * - Idle
     - 15.92
     - 3.18
     - 8.28
     - ``power/idle``
   * - Idle, second window
     - 15.84
     - 3.18
     - 8.26
     - ``power/idle_check``

The chip should budget release 1.2's supply for 58.6 mW, and can take 15.9 mW when no header comes.

Reset and clearing
------------------

``rst_n`` and ``apb_rst_n`` are asynchronous, each held for at least 4 cycles of its clock, and released
through a synchronizer inside the block. After ``rst_n`` rises the block clears its tables and raises
``hdr_ready`` 1,027 ``clk`` cycles later, and the first result follows 1,043 cycles after the release (the
four-state reset run of the clean sign-off, ``check-reset``). The core reset reaches its 238 registers through
a planned tree two buffers deep, and recovery holds 6.0 ns at the slow corner and removal 0.31 ns at the fast
one on the closure layout. The Meuse-PSFP interface specification, section Resets, gives the rules.

The local time and the elapsed time start at 0 when ``rst_n`` is released and count up by ``CYCLE_NS`` every
``clk`` cycle. The first header launched after the reset loads the local time with its timestamp, and after that
a header loads it unless its timestamp lies 0 to 2^20 ns behind it (the Meuse-PSFP implementation plan, section
Flow meter). No header loads the elapsed time. The meter sweep runs against the local time from the end of
clearing, so meter state that software writes before the first header is swept against that count from 0.
Recovery stamps ``ACCEPT_TIME`` from the elapsed time and times out against it (the plan, section Sequence
recovery), so a recovery timeout is the time since the last acceptance whatever the timestamps, the order in
which the arbiter hands headers over, or the length of a ``res_ready`` stall.

A header 2^20 ns or more behind the local time pulls it back, also where the first header after a reset loaded
it ahead of the arrival times. On the 115 MHz part ``CYCLE_NS`` keeps its reset value 0x8B2 (8.6953125 ns),
which runs 0.0036% fast, so under steady traffic the local time gains 2^20 ns in about 29 s and is pulled back.
The meter sweep then marks a meter full later by the pull-back, which changes no result while the pull-back
stays under 2^30 ns. A header launched 2^30 ns (1.07 s) or more after its arrival, which only a ``res_ready``
stall that long gives, can leave a meter without refill until its ``LAST`` is 2^32 ns old (the plan, section
Flow meter).

Registers
---------

The APB register map, the staging rules for table writes and the table entry formats are in the Meuse-PSFP
interface specification, sections APB register map and Table entries.

Boot write of CYCLE_NS for the 135 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CYCLE_NS`` resets to 0x8B2, the 8.695 ns period of the 115 MHz part. On the 135 MHz grade, software must write
0x768 (7.40625 ns) to it after every core reset, once the core is ready (APB transfers are no longer answered
with ``apb_pslverr``) and before the first header. Without the write the local time and the elapsed time run
17.4% fast. Recovery timeouts then fire 14.8% early in true time, whatever the traffic, so a ``REC_TIMEOUT``
that clears the skew between the two paths by less than that can let the second copy of a frame through. Each
header whose timestamp lies 2^20 ns or more behind the local time pulls it back (the Meuse-PSFP implementation
plan, section Flow meter), so under traffic the local time stays less than 2^20 ns (about 1 ms) ahead of the
arrival times, plus 17.4% of the time since the last header, and the sweep marks meters full at most about 1 ms
early. In a long gap without headers that comes up to about 15% early, so a meter can be marked full when its
``LAST`` is about 0.91 s old in true time, not 2^30 ns (1.07 s). A meter whose ``LAST`` is more than 2^30 ns old
in true time is full anyway. With 0x768 both times run 0.01% slow, far inside the margins of the sweep and the
timeouts, and headers with later timestamps pull the local time forward. The own check ``check-cycle-ns`` runs
the write at 7.407 ns (see the verification notes, section Elapsed time at 7.407 ns).

Scan test
---------

The scan description (section Views) gives the nine chains and the shift protocol. A load, capture and unload
run on the routed netlist (``make SCAN_STAGE=6_final check-scan-capture``) shifts 256 patterns into all nine
chains, gives one capture edge on each clock and compares every unloaded bit with the value that the netlist's
own capture predicts: 1,074,304 of 1,164,032 bits were judged and matched, and the 89,728 others follow the
SRAMs' unknown contents. It fails on a netlist with a broken chain and on one with a stuck scan enable. No
stuck-at fault coverage was measured, and no patterns for a tester are delivered.

Fill and density
----------------

The block is delivered without metal fill. Its sign-off DRC ran with the kit's rules but not its density
rules. The kit's density deck, run once by hand on the GDS of the clean sign-off's layout (KLayout, 352 s),
gives the densities below, so the chip must fill the block's area with its own and check density there. The
block has plain filler cells in its rows and no decap cells.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
   * - Activ
     - 32.4%
     - 35 to 55%
   * - GatPoly
     - 23.8%
     - at least 15%
   * - Metal1 / Metal2 / Metal3
     - 27.2% / 17.7% / 22.0%
     - 35 to 60%
   * - Metal4 / Metal5
     - 21.6% / 11.0%
     - 35 to 60%
   * - TopMetal1 / TopMetal2
     - 12.0% / 0%
     - 25 to 70%

The same GDS passed a stricter copy of the kit's antenna deck, in which a diode counts only where it is
joined below the metal under test, with no marker (KLayout, 474 s). The deck was changed in a scratch copy
outside the repository, and the run is not part of ``make``.

Known limits
------------

* The RC fit misses its target (the Meuse-PSFP design review, row P1). It does not affect the views, which come
  from extraction.
* The timing models were compared with the block at one input slew and one load, in function mode only.
* The chip's TopMetal2 pitch must not exceed 550 um per net, for the short straps over the east corridor.
* The abstract has not been used in a chip-level route, and its antenna figures were not checked.
* The block is below every metal density minimum of the kit until the chip fills it.
