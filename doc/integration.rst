Meuse-PSFP integration notes
============================

``meuse_psfp`` is a hard block of 1,586.40 by 2,060.10 um in IHP SG13G2. It holds nine SRAM macros in a column
against its east edge and about 38,000 cells. These notes give what the chip needs to place, supply, time and
clock it. The views are made by ``make views`` in ``build/meuse_psfp/views``.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``meuse_psfp.lef``
     - abstract: outline, pins, and every layer up to TopMetal1 blocked over the die
   * - ``meuse_psfp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, each written in a session with that corner alone
   * - ``meuse_psfp.v``
     - netlist of the routed block
   * - ``meuse_psfp.spef``
     - parasitics of the routed block, extracted with the kit's rules at nominal
   * - ``meuse_psfp.sdc``
     - the functional constraints as the block was timed, with the tree's reference pins
   * - ``meuse_psfp_model.sdc``
     - the same without ``set_driving_cell``, from which the models were written

The models leave the ports' driving cells out, so the chip's own drivers count once. Path exceptions with
``-through`` or ``-to`` are left out of the models, which makes them tighter than the block.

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
