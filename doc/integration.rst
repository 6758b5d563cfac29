Meuse-PSFP integration notes
============================

``meuse_psfp`` is a hard block of 1,586.40 by 2,060.10 um in IHP SG13G2. It holds nine SRAM macros in a column
against its east edge and about 38,000 cells. These notes give what the chip needs to place, supply, time and
clock it. The views are made by ``make views`` in ``build/meuse_psfp/views``.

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
input slew and 20 fF on every output (from ``views_check/models.txt`` of run ``views_row_halo``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``hdr_*`` inputs
     - setup, hold
     - 1.251, 1.322
     - 0.734, 0.841
     - 0.457, 0.574
   * - ``hdr_ready``
     - clock-to-output, latest and earliest
     - 3.343, 2.691
     - 2.059, 1.662
     - 1.350, 1.078
   * - ``res_ready``
     - setup, hold
     - 0.331, 0.942
     - 0.181, 0.594
     - 0.102, 0.381
   * - ``res_valid``, ``res_data``
     - clock-to-output, latest and earliest
     - 5.523, 2.419
     - 3.417, 1.506
     - 2.203, 0.984
   * - ``gate_state``
     - setup, hold
     - -0.720, 1.178
     - -0.461, 0.760
     - -0.315, 0.499
   * - APB inputs
     - setup, hold to ``apb_clk``
     - 1.987, 0.714
     - 1.126, 0.451
     - 0.687, 0.297
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - clock-to-output to ``apb_clk``, latest and earliest
     - 2.754, 1.632
     - 1.689, 1.003
     - 1.086, 0.652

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

Run ``views_row_halo`` made the views and ran their checks on the routed layout of run ``row_halo``, at commit
a8c99ce (``make views check-lef check-lef-bad check-models check-models-bad``, then
``signoff run signoff/meuse_psfp.toml --only rebuilt``):

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result
   * - ``check-lef``
     - the LEF against the routed DEF: outline, each pin's name, direction, layer and place on the die's edge,
       every TopMetal1 strap of the DEF as a pin shape of its net, blockages that leave no part of Metal1 to
       TopMetal1 open to the chip, and no shape above TopMetal1
     - PASS: 556 signal pins (312 west, 66 east, 114 south, 64 north), 62 straps
   * - ``check-models``
     - each corner's model, timed in a wrapper, against the block itself, extracted afresh at that corner, on
       the worst path of every port in the seven groups of the table above
     - PASS: 519 ports, 1,038 figures a corner, worst difference 7.5 ps slow, 4.2 typical, 3.8 fast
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

The chip feeds the straps from TopMetal2. We assume its straps cross the block at a pitch of 100 um and drop
vias onto every TopMetal1 strap of their net that they cross. The sign-off judges the static drop with a feed
point at each such crossing (``VDD`` from 50 um above the south edge, ``VSS`` half a pitch above), which
``make feed-points`` writes from the final DEF. The drop was 0.061% (0.74 mV) at 37.3 mW, against the limit of
3% per rail. A coarser TopMetal2 pitch needs the drop judged again with those feed points.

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

Clock insertion
---------------

``clk`` enters at mid-height on the west edge and ``apb_clk`` on the south edge. Each has a tree of its own
inside the block, which reaches every register and SRAM clock pin. The chip's tree should reach the two pins
early by the block's insertion delay, measured by ``make check-clock`` on the routed block:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk``
     - 1.83 to 2.44
     - 0.78 to 1.07
   * - ``apb_clk``
     - 1.02 to 1.18
     - 0.43 to 0.51

The figures are the latest arrival of the rising edge at the registers and SRAM clock pins, from the pin, with
the 5% late derate. The mean arrival at the slow corner, about 2.1 ns for ``clk`` and 1.1 ns for ``apb_clk``, is
what the port budgets count from.

The timing models carry the same delays in their arcs, so a chip timed with them needs no figure from this table.
