Meuse-PSFP layout flow
======================

The layout of ``meuse_psfp`` is built by make, from the RTL to a routed design, its GDS and the views that the
chip takes. The flow
library in ``flow/lib`` holds what every block needs and no value of this block. The block's own settings,
floorplan, pins, regions and power grid are in ``flow/meuse_psfp``. The tools that run each step are named
in the tools notes.

Stages
------

Each stage reads the database of the stage before it and writes its own, with a DEF beside it, in
``build/meuse_psfp``.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
     - Work
   * - ``synth``
     - ``1_synth.v``
     - synthesis against the functional constraints, registers kept under their RTL names
   * - ``floorplan``
     - ``2_floorplan.odb``
     - core size, SRAM column, pins, scan flops, channel regions, power grid
   * - ``place``
     - ``3_place.odb``
     - global placement, scan stitching, port buffers, repair, detailed placement
   * - ``cts``
     - ``4_cts.odb``
     - clock trees, port budgets on the tree, setup and hold repair at the slow and fast corners
   * - ``grt``
     - ``5_1_grt.odb``
     - global route, repair on the routes, overflow count
   * - ``route``
     - ``5_2_route.odb``
     - detailed route and antenna repair, only on a global route without overflow
   * - ``eco``
     - ``5_3_eco.odb``
     - the block's ECO edits and repair on extracted wires, with the list of changed cells
   * - ``final``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - fill cells, the results, timing on extracted wires
   * - ``gds``
     - ``6_final.gds``
     - the kit's cell and SRAM layouts merged under ``meuse_psfp``
   * - ``views``
     - ``views/``
     - LEF abstract, a Liberty model for each corner, netlist, SPEF and SDC
   * - ``report``
     - ``reports/``, ``doc/meuse_psfp_place.png``
     - utilization at the start and end of placement, timing after it, the picture, the rules check
   * - ``check``
     - ``reports/*_check.log``
     - floorplan and scan rules on the floorplan and the placed design
   * - ``check-cases``
     - ``reports/<case>.log``
     - each damaged design in ``tests/cases`` must fail the rules check
   * - ``early``
     - ``early/``
     - early sign-off of the constraints on the placed design
   * - ``setup``
     - ``flow/lib/*.txt``
     - cell and layer lists from the installed kit

A stage is redone when the content of its inputs changes, not their dates. Each stage keeps a sum of its
scripts, settings, constraints, cell lists, the tools' versions and the previous stage's result in
``build/meuse_psfp/sums``, and the sum file is rewritten only when it differs. A synthesis that gives the same
netlist therefore leaves the floorplan alone. Every run uses 4 threads unless make is given ``THREADS``.

The layout stages read the functional constraints with ``scan_controls_free`` set, so that ``scan_en`` and
``scan_mode`` are not held by case analysis. The shift paths between flops are then timed at the functional
period and get hold repair in the same run.

Kit and cell lists
------------------

``flow/lib/setup.tcl`` reads the installed kit and only removes from it. The lists that it writes are
committed beside it:

* ``layers_routing.txt``: the kit's routing layers without TopMetal2, which belongs to the chip.
* ``cells_dont_use.txt``: the three delay cells, and the weakest drive of each function that has a stronger
  one (23 cells). ``xor2_1``, ``xnor2_1``, the tie cells and the antenna cell have no stronger drive and stay.
* ``cells_clock.txt``: the buffers, inverters and clock gates, the only cells that a clock tree may use.
* ``cells_scan.txt``: each flop with its scan twin (``dfrbp_2`` to ``sdfrbp_2``, ``dfrbpq_2`` to
  ``sdfrbpq_2``), found as the scan cell whose other pins match the flop's.

``flow/lib/rc.tcl`` starts from the per-layer resistance and capacitance that the kit's platform gives. A fit
of the 500 longest nets against extraction on this block will replace them once it is routed.

Core size
---------

The core is 1.3 times taller than wide, and the scan-swapped cells and the macros fill 53% of it:

.. code-block:: text

   core area   = (cell area + scan growth + macro area) / 0.53
   core width  = sqrt(core area / 1.3), rounded up to the 0.48 um site
   core height = 1.3 * core width, rounded up to the 3.78 um row

The scan growth is the area that each flop gains as its scan twin, taken from the netlist before the swap.
Until RTL freeze the size followed the netlist at every run. The RTL is now frozen, so the width and height
below stand in ``core_size`` in the block's settings. The die adds 10.08 um in x and 11.34 um in y around the core,
which keeps both on the site and track grids.

With the netlist of the current RTL (28,265 cells, 4,547 of them flops) the figures are:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Cells as synthesized
     - 500,109
   * - Scan growth (4,547 flops)
     - 66,001
   * - Nine SRAM strips
     - 1,123,234
   * - Core, at 53%
     - 3,191,089

The core is therefore 1,566.24 by 2,037.42 um and the die 1,586.40 by 2,060.10 um.

SRAM column
-----------

The nine strips stand in one column against the east edge of the core, in pipeline order from north to
south. The column needs 1,471.82 um for strips and back-edge gaps:

.. code-block:: text

   strips  4 x 118.78 + 5 x 191.34 = 1,431.82 um
   gaps    4 x 10                  =    40.00 um

The block's settings plan the channels at 64 um (S01, S23 and F), 194 um (M) and 180 um (R). They add 566 um,
so the column is 2,037.82 um tall. The floorplan stretches or shrinks the channels in proportion to their
planned heights until the column fills the core from edge to edge, and stops if a channel would get less than
85% of its planned height. Each SRAM pin edge is then moved to lie 0.5 um inside a line of the global route's
7.2 um gcell grid, so that the gcell holding the pins is nearly all channel. A pin edge a few tenths of a
micron past a gcell line left its pins in a gcell that the strip covered almost whole, which the global route
counted as closed. The back-edge gaps therefore range from 7.1 to 12.9 um. At the current core height the
channels come out at 63.80 um (S01, S23 and F), 193.40 um (M) and 189.76 um (R).

The column stands 14.4 um west of the core's east edge. No cell stands in that corridor, which carries the
wires between channels past the strips' east ends, such as the compare key to all four way channels. It stops
at channel R, whose rows hold the result's output buffers beside their pins.

The upper strip of each pair stands R0 with its pins facing down into the channel, the lower one MX with its
pins facing up. The recovery strip stands R0 over channel R, which lies on the south edge. Rows are cut around
every strip with a 2 um halo, and a hard blockage fills each 10 um gap between back edges, so that no cell is
stranded there.

Each channel has an inclusive region for its logic: the capture registers at the macro pins, the way compares,
the write data and the output FIFO. The registers are chosen by name in the settings. A cell whose inputs all
come from one region's members, or whose outputs all go to them, joins that region too, cone by cone, until the
region's cells fill half of it (``flow/lib/region_grow.tcl``). A joined cell then leaves the region again where
it puts more nets on the mouth than it takes off, counting the channel's SRAMs as members. Inverters and
buffers behind the capture registers, whose loads lay west of the column, had crossed the mouth beside the
registers' own nets: mouth M carried 1,007 nets for about 300 SRAM pins, and carries 743 now (the record
Closure). The rows within 80 um west of each mouth are held to half density, which leaves their tracks to
the nets that cross it. The meter and recovery loops stay in the west
region at the channel mouths. Spread along channels M and R, their wires crossed the mouths about 1,700 times
for a mouth that carries about 600 tracks (the record First route). The legalizer keeps all other cells out
of a region's rows, so the tie cells and buffers that repair puts inside a channel, over the strips beside it
or east of it, join that channel's region before detailed placement. East of channel R lie the result's
ports. Their buffers had joined no region, and the legalizer put 65 of them west of the column, up to 1,087 um
from their ports. Each now stands within 72 um of its port.

The SRAM's clock-to-output takes 6.6 ns of the period, so each read data net weighs 8 times a plain net in
global placement. That holds every capture register within about 20 um of its data pin, where without the
weight the recovery table's registers stood up to 640 um away behind two buffers.

Pins and power grid
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West
     - Metal3
     - ``clk`` at mid-height, ``rst_n``, header bus
   * - East
     - Metal3
     - result, at the mouth of channel R
   * - North
     - Metal4
     - ``gate_state``, over the west region
   * - South
     - Metal4
     - APB, ``apb_clk``, ``apb_rst_n``, test ports

The pins are placed once at the floorplan and again after a first global placement, so that each sits near
its logic within its stretch of edge.

The grid has Metal1 rails and TopMetal1 straps across the core (3 um wide, 50.4 um apart), which are the
block's supply pins. Over each strip, Metal5 straps (2 um wide, 20 um apart) cross the SRAM's Metal4 supply
pins and join the TopMetal1 straps. ``VDD!`` and ``VDDARRAY!`` go to ``VDD`` and ``VSS!`` to ``VSS``.
Each rail joins a strap by a via stack through Metal2 to Metal5 only two cuts wide. With the stock seven cuts,
every stack closed about six vertical tracks of Metal2 and Metal4, and the gcells under the straps next to the
channel mouths, where nets turn north and south, overflowed by a track or two (16 tracks left of 27). Two cuts
leave 21 to 23, and the drop across the narrower stacks is a few microvolts.
Signals route on Metal1 to Metal5, and nothing is drawn on TopMetal2.

Scan
----

After the floorplan every flop is rebuilt as its scan twin under its own name, with its scan enable on
``scan_en``. After a first timed global placement the flops of each clock are ordered along a Hilbert curve
over the die and cut into runs of equal length: eight chains on ``clk`` (``scan_in[7:0]``) and one on
``apb_clk`` (``scan_in[8]``). A chain whose last flop would be the first stage of a synchronizer ends on the
nearest ordinary flop instead. Each ``scan_out[i]`` is the AND of its chain end and ``scan_en``, so it is
low in functional operation. Repair then builds the buffer tree of ``scan_en`` within the fanout limit of 8.

Stage margins
-------------

Each stage repairs setup to a margin above zero, so that what the later stages cost does not turn a met path
into a failing one after extraction. Synthesis takes its margin as extra setup uncertainty, and the layout
stages pass theirs to ``repair_timing -setup_margin``. The margins stand in ``flow/lib/margins.tcl``.

Each margin is derived from the losses of the 200 worst endpoints after extraction. For each endpoint the loss
of a stage is its slack as that stage saw it less its slack after extraction. Synthesis is judged on its own
report, with its own estimate of the wires. Placement and the clock tree are timed on the placement estimate,
the global route on its routes made again, and the final design on extraction. A margin is the largest loss
measured over the layouts below, with about 0.1 ns for the spread between layouts, rounded up to 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Largest loss, closure layout (ns)
     - Largest loss, record Margins and RC (ns)
     - Margin (ns)
   * - Synthesis
     - 0.370
     - 0.309
     - 0.50
   * - Placement
     - 0.247
     - 0.227
     - 0.35
   * - Clock tree
     - 0.028
     - 0.087
     - 0.15
   * - Route (global route)
     - -0.063 (a gain)
     - 0.059
     - 0.10

The largest losses fall on the SRAM read paths into the capture and meter registers, whose wires the earlier
stages see least. ``check-margins`` fails where an endpoint passed a stage with its margin in hand and fails
after extraction, where a loss exceeds its margin, and where an endpoint has no slack at some stage.

``make margin-breakdown`` shows where the losses come from. It lists every endpoint of the check with its
slack at each stage, groups them by class (the SRAM read of each table, clock gate enables, meter update,
parser and the like) and gives each class's mean and worst loss. It then splits the loss of each endpoint on
the final worst path, timed from the same startpoint at the earlier stage, into:

* cells that the later stage added, less those that it removed (by instance name against the earlier netlist)
* wire, the delay of the nets
* load, the change of delay of the cells that both stages have as they were, which follows their wires' load
  and their input slew
* cells resized or swapped for their scan twins
* clock, the launch arrival less the capture arrival and the pessimism removed
* setup time of the endpoint
* start, where the earlier stage's own worst path begins elsewhere

The parts add up to the loss, and the script fails where they do not, where a stage file is missing, or where
a stage lacks an endpoint. ``paths.txt`` in the breakdown's folder lists the paths of the largest losses cell by
cell, with the cells that a later stage added marked. The record Stage margins of release 1.2 holds its
figures.

The clock gate enables lost most, because their capture clock is early on the tree and ideal before it. The
grade therefore times the gates' clock pins ahead by its measured lead in synthesis and placement (see the
grade's settings below), which took its losses at the gates out of the 200 worst endpoints (record Stage
margins of the grade).

An earlier form of the check timed the synthesized netlist without any wires, a timing that no stage used.
It read the meter's update paths 3.1 ns early, where synthesis itself saw them at 0.5 ns, and gave a synthesis
loss of 1.98 ns. One layout, before the result's port buffers joined region R, lost 0.64 ns from the global
route to extraction at ``res_data[4]``, on a ``nand3_1`` driving 0.12 pF to a buffer 900 um from its port; that
was a fault of the layout, mended at its cause, and is left out of the derivation.

Clock tree
----------

The tree stage reads the slow and the fast corner together, so that setup is repaired at the one and hold at
the other. Each clock gets a tree of its own from its pin, built for balance alone:

* clusters of at most 8 sinks (Liberty's fanout limit, which binds on clock nets too) within 60 um
* buffers and their spacing chosen by the builder from ``buf_4`` and ``buf_8``, under a ``buf_16`` root
* a ``buf_8`` beside each clock gate, which drives the tree behind the gate, since the gate itself has a single
  drive and the builder roots that tree among the gate's registers. A gate in a channel keeps its buffer in
  the channel's region: moved out to the mouth, the verdict's buffers drove 0.1 pF each and their registers
  came 0.6 ns late.
* a skew bound of 0.45 ns for the builder, and a 0.2 ns slew aim

The builder places its cells outside the channel regions, whose rows the legalizer keeps for members, so each
leaf buffer whose registers all lie in one region joins it and moves to their middle
(``flow/lib/clock_regions.tcl``). A buffer that the builder left more than 200 um (``region_reach``) from both its
driver and the middle of its loads then moves to that middle, and joins the region that it stands in. Where the
middle lay over the SRAMs or in a channel, the builder had legalized such buffers into the column's east
corridor, and the root of the meter capture branch ended in channel R, 400 um south of its leaves. A buffer within
200 um of its driver stays, so that roots behind clock gates keep to their gates. The builder also does not hold its trees to the skew bound across the clock
gates. Leaves that reach their registers or SRAM clock pins more than 0.30 ns before the latest one at the slow
corner therefore get a ``buf_4`` ahead of them (``flow/lib/clock_balance.tcl``). Placement estimates put whole
branches up to 0.3 ns off extraction, so the ECO stage balances the leaves once more on the extracted tree, to
0.40 ns. The skew budget is thus 0.30 ns on estimates, 0.40 ns on extraction, and 0.2 ns of the 0.6 ns limit
in hand. The closure layout has 0.465 ns at the slow corner and 0.282 ns at the fast one, with at most 2.32 ns
of insertion (the record Closure gives every branch).

Where the settings set ``clock_balance_branches`` (release 1.6), the balance works on branches. A net whose
sinks all lie more than the target before the latest sink gets one buffer beside its driver, and a leaf is
padded on its own only where its branch also holds sinks within the target. A branch pad is never placed at
or above a net that carries an SRAM clock pin or a capture gate's clock input, so the capture groups keep
their leaf pads and every SRAM its offset. A branch point in a mouth band or in the column is not padded, and
the nets below it are padded instead. Every pad is timed on trial on the estimates made again, and it is taken
out where a sink under it would pass the latest sink or where the slew at its loads would exceed the tree's
bound (``buf_4`` first, then ``buf_8``). On the extracted tree of the ECO, the new net takes the old net's wire
capacitance for the trial. Branch pads are named ``clock_branch_<n>`` and leaf pads ``clock_balance_<n>``.
The tree stage lists every pad in ``reports/4_cts_balance.txt`` and fails on a branch pad ahead of an SRAM or
a capture gate, or in a mouth band, after its last detailed placement. ``make check-branch-pads`` runs the same
check on ``4_cts.odb``, and ``check-branch-pads-bad`` runs it on the cases in ``tests/cases/branch_pads``.

Hanging the SRAMs on their taps after the balance can make a capture group the latest sink. Where the settings
set ``clock_rebalance_after_offsets`` (release 1.6), the balance runs again on the tree with its offsets,
before the spare flops join, so that the leaves of registers alone lie within the spare window again.

The SRAM clock pins are sinks of the ``clk`` tree like the registers, so they can run ahead of their capture
registers only within the skew bound. The ``scan_en`` buffer tree is set ``dont_touch`` before any repair,
because the enable is not timed and repair would take its buffers out.

Once the trees stand, ``clock_tree_built`` is set and the functional constraints are read again, so that the
port budgets count from the tree's mean arrival. Setup is then repaired to the stage margin and hold to
0.05 ns at every register and 0.10 ns at the SRAM inputs (``flow/lib/hold.tcl``).

Reset trees
-----------

After global placement each reset that logic drives loses the buffers that placement put on it, and gets a
planned tree instead (``flow/lib/reset_tree.tcl``): its pins are split by place into groups of 8, a ``buf_4``
drives each group from its middle, and so on up to the driver. The trees are kept from later repair. The core
reset's 238 pins sit two buffers deep, where repair had left a chain 20 buffers deep. Flops without a reset
keep their tie cells.

Spare cells
-----------

Where a block's settings list spare cells (the grade from release 1.4), the placement stage puts clusters of
them after the timed global placement and ahead of the scan chains, the reset trees and the tie repair
(``flow/lib/spares.tcl``). A west cluster holds 13 cells with a ``sdfrbp_1``, a channel cluster 6 without a
flop. Every input, and the flop's data input, is tied low by the cluster's own ``tielo`` cells, at most 8 pins
on each. The cells are placed FIRM and kept under dont_touch with their tie nets, their outputs open, so tie
sharing and repair leave them alone and detailed placement works around them.

The spare flop is clocked by ``clk`` ahead of any gate, its reset pin joins the core reset and its scan enable
``scan_en``, so the chains and the reset tree take it like any other flop. A metal-only change that uses it
moves only its data input and output. In release 1.4 the tree builder took it as a sink too, and most spare
flops got a leaf and a balance buffer of their own. Where the settings set ``spare_clock_join`` (release 1.5),
the spare flops leave ``clk`` before the trees are built, and after the leaf balance and the SRAM offsets each
joins an existing leaf (``flow/lib/spare_clock.tcl``):

* A leaf qualifies when all its loads are register clock pins, it hangs on ``clk`` through buffers alone, its
  earliest register lies within ``spare_clock_window`` (0.30 ns) of the latest sink at slow, its fanout stays
  at 8 and its slew and capacitance keep their limits on the estimates.
* The nearest pairs of flop and leaf are joined first, measured to the leaf's nearest register. Where a join
  breaks a leaf's slew, its driver grows (``spare_clock_drivers``) if its registers stay in the window, and
  else the farthest new flop tries another leaf. The stage stops on a flop left without a leaf.
* On the extracted tree the ECO pads a leaf of spare flops that routing left more than the window early,
  registers and flops together, with the leaf driver's cell (``pad_spare_leaves``).

On release 1.5's placement only 25 leaves qualify, since most registers sit behind clock gates, and 27 of the
45 flops join more than 150 um away.

Where the settings give a pad cost (``spare_clock_pad_wire``, release 1.6), the join works on the one
parasitic model of the estimates instead:

* A leaf that keeps every rule but the window stays a candidate. Once a flop is joined to it, it gets buffers of
  its driver's cell ahead of it, registers and flops together, until its earliest register lies
  ``spare_clock_pad_margin`` (0.05 ns) inside the window.
* A flop's cost on a leaf is the wire to the leaf's nearest register, plus ``spare_clock_pad_wire`` (400 um,
  about the power of one buffer) for each pad that the leaf still needs. The flop that would lose most if its
  cheapest leaf went to another is joined first, and each join is estimated at once. A leaf past its slew limit
  grows its driver, and else the flop tries its next leaf.
* Every join, the pads and the total wire go to ``reports/4_cts_spare_joins.txt``, and each join longer than
  ``spare_clock_long_join`` (300 um) carries the leaves nearer to its flop and what kept the flop off each.
  ``make spare-report`` on a tree stage or later shows these lines and fails a spare flop without one.

On release 1.5's placement with the LEF's cut resistance in the estimates, the SRAMs that hang on their capture
gates after the leaf balance make the latest sink later, and all 33 leaves of registers alone on ungated
``clk`` then lie 0.325 to 0.520 ns below it, so none qualifies without a pad.

Every standard-cell register must lie within 150 um (Manhattan) of a cluster's centre. We plan with 10 um of
that in hand:

* West clusters stand on every other point of a square grid with a pitch of 140 um, which leaves no spot more
  than 140 um from a point. A point without registers near it gets no cluster.
* A channel's clusters stand on the line midway between its lowest and highest register, as few as cover its
  registers: 4 in S01, S23 and F, 7 in M and 8 in R, where the registers fill the height of the channel.
* No cluster stands under a placement blockage, so none is in a mouth band or in the thin rows along the
  column. A centre there moves west or along the column out of it.
* After the cells are placed, a register more than 145 um from every cluster gets a cluster of its own.

``make spare-report`` lists the clusters, cells by type, ties, the spare flops' connections and the largest
reach, on the placed or (``SPARE_STAGE=6_final``) the final layout, and fails on a register beyond 150 um or a
cluster short of a cell. Where the flops are joined it also gives each one's leaf, its wire and its arrival at
slow and fast, and fails an unclocked flop, a gated or unqualified leaf and a flop outside the window; before
the tree stage it says that it leaves these to the final layout. ``make spare-hops`` gives the hold slack of
the scan hops into and out of every spare flop in the shift mode at the fast corner.

Extraction and the sign-off
---------------------------

The RC settings (``flow/lib/rc.tcl``) give the cuts from Via1 to Via4 2 ohm and TopVia1 0.4 ohm, a tenth of the
kit's technology LEF, and setting them also writes the database's cut layers, which extraction reads. The
sign-off extracts with the LEF's values. Where the settings set ``extraction_cut_resistance`` (release 1.5),
every extraction of the flow sets the cut layers to the LEF's resistance first, and the estimates keep the RC
settings' values, so that placement and the tree stage are as before (record Flow against sign-off on release
1.4). ``make flow-signoff`` times each corner in a session of its own, and ``make flow-signoff-split`` splits
the paths that differ into launch clock, capture clock, cell and wire delay against the same timing on the
sign-off's slow SPEF.

A balance buffer goes to the middle of the loads that it drives. Where the settings set ``balance_at_pins``
(release 1.5), that middle is taken from the pins and not from the instances' origins, since an SRAM's origin
is its lower left corner, at the column's west edge. ``make stage-power`` gives the tree's clock power at a
stage on the estimates at the typical corner.

Power projection
----------------

The current release's power at sign-off is projected from its tree stage, and the global route does not start
where the projection lies above the limit of the settings (40.15 mW, under the goal of 40.2). ``make
power-projection`` starts from release 1.5's 40.997 mW at sign-off, takes off the 1.03 mW of its ECO's pads and
adds:

* the change of the tree's clock power on the estimates at typical (``make stage-power``) from release 1.5's
  5.790 mW
* 2.7 uW for each leaf that the ECO is expected to pad
* 0.03 uW for each um of spare join wire beyond release 1.5's 12,685 um, as the tree stage's log sums it

A leaf is expected to be padded where its earliest sink lies more than the ECO's skew target less a route
allowance (0.05 ns) below its clock's latest sink at the slow corner, on the tree stage's estimates. A leaf of
spare flops counts like any other. The check prints its inputs and the projection on one line and fails above
the limit. It is no input of the global-route stage, so a new script or figure does not route the block again.
Its bad input lowers the limit by 5 mW.

``make stage-power`` sets every clock gate's enable to its rate and duty on the workload where the settings
name a table (``gate_activity_file``, written by ``scripts/gate_activity.py`` from a sign-off power run). At the
default activity the enables take whatever their logic propagates, and two placements of one netlist read
5.70 and 6.33 mW (the record Release 1.6 trials). At the workload's enables release 1.5's tree stage reads
8.950 mW, the projection's base.

On release 1.5's own tree stage (the database of the release run of 0ae56c2) the projection fails on both
estimates. The clock power is 5.790 mW on either, since the cuts' resistance does not change the load:

.. list-table::
   :header-rows: 1

   * - Estimates
     - Latest ``clk`` sink at slow
     - Leaves expected to be padded
     - Projection
   * - RC settings' vias (as release 1.5 was built)
     - 2.195 ns
     - 170 of 819
     - 40.426 mW
   * - LEF's cut resistance (``estimate_cut_resistance``)
     - 2.248 ns
     - 210 of 819
     - 40.534 mW

The ECO of that run padded 379 leaves on the extracted tree, with its latest sink at 2.307 ns, so the tree
stage foresees about half of them even on the LEF's vias.

``make balance-power`` gives the balance buffers' power at sign-off by kind, from the sign-off's power per
instance (``SIGNOFF_POWER``) and the layout's ECO change list (``ECO_CHANGES``). The layout tool appends its
own running index to every name that it is given, so the tree stage's ``clock_balance_1`` is written as
``clock_balance_172371``. The tree stage's buffers are therefore told from the ECO's by the change list, and
the ECO's kinds by the first six digits, which count from 100000 (leaves), 150000 (spare flops' leaves) and
200000 (the offset trim's capture groups). The SRAM offset stages (``clock_offset_``, ``clock_tap_``) are listed
apart. A buffer's switching power is that of the net it drives, wire and sink pins. On release 1.5's release run
of 0ae56c2:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Power
   * - Tree stage leaves, with its capture group pads
     - 237
     - 0.885 mW
   * - ECO leaves
     - 379
     - 0.967 mW
   * - Spare flops' leaves (ECO)
     - 22
     - 0.492 mW
   * - Offset trim's capture group pads (ECO)
     - 24
     - 0.065 mW
   * - Balance buffers
     - 662
     - 2.409 mW
   * - SRAM offset stages
     - 27
     - 0.091 mW

The spare leaves' 0.492 mW is 0.185 mW internal and 0.307 mW switching. Their 22 nets carry 1.158 pF of wire in
the sign-off's typical SPEF and 134 sink pins, so about 0.23 mW is wire, the joins' and the leaves' own. Release
1.4's balance buffers draw 0.577 mW, 136 of the tree stage and 6 of the offset trim. Its ECO log gives no
buffer of the leaf balance, so the 6 leaves that its ECO padded were capture group pads of the offset trim.

Routing
-------

The global route keeps every track of Metal3 to Metal5 and 80% of Metal2, since the channel mouths need all
their horizontal tracks. Repair on the global routes follows, and then every net is routed globally again.
The incremental route of the repaired nets alone, around the fixed routes of the others, left 2 tracks of
overflow at a way strip's pin edge where a route of every net left none. The stage writes its overflow to
``reports/5_1_grt_overflow.txt``. The detailed route refuses a global route with any overflow; there is no
override.

Zero overflow is the only margin kept at the channel mouths. ``scripts/mouth_usage.tcl`` gives the fullest
gcell of each layer at each mouth and the number of full gcells, on the global-route stage
(``reports/5_1_grt_mouths.txt``) and on a global route of every net made again on a final layout
(``reports/6_final_mouths_routed.txt``). The database keeps only the usage of its last full global route, so
an incremental route leaves the first figures as they were, and a change is judged on the second. Every
mouth has full gcells on Metal1, Metal2 and Metal4 in both, so any change at a mouth must be routed globally
before it is taken. After it come antenna repair, and repair on extracted wires with a last pass on the router's
violations where the layout tool has them (``flow/lib/steps.tcl`` names the steps that tools run their own
way).

ECO
---

``make eco`` works on the routed database in two sessions. The first extracts the block, runs the block's own
edits in ``flow/meuse_psfp/eco.tcl``, repairs slew with a 20% margin, and routes what these touched. The block's
edits are the leaf balance on extracted arrivals and a buffer beside each SRAM input driven from over 400 um
away. The second session reads the edited block afresh and repairs setup and hold on extracted wires. Within the
first session timing kept the parasitics from before the edits, and repair saw 0.058 ns of hold where
extraction gave 0.041 ns. Repair on extracted wires extracts once with the slow corner's rules and times both
corners on it, which reads hold at fast on 1.12 times the capacitance where the sign-off takes 0.88. Where the
settings set ``eco_fast_hold`` (release 1.6), a second repair runs on the fast corner's rules. The stage lists
every cell it added, removed or resized in
``reports/5_3_eco_changes.txt``, also when it changed nothing.

A functional change to the frozen block is an ECO of its own in ``eco/``, on a copy of the RTL and bench with
its patches applied, with its own build folder and sign-off configuration. The first is ``CTRL.GATE_OPEN`` of
release 1.1 (``eco/gate_open``). Its script edits the frozen block's final database, so the frozen block's
stages and their inputs stay as they are. New cells go into runs of fill cells beside the cells that they
serve, and only those fill cells are removed. No placed cell moves, so the script places each cell itself
rather than through the legalizer, which would need free sites that the fill has taken. The rewired nets
lose their wires and are routed incrementally, a second session repairs on extracted wires, and the flow's
fill and result stages then run in the ECO's folder. The new logic is written as gates on nets that the
script finds by query, and the equivalence check proves the result against the patched RTL synthesized again.

The final stage adds plain fill cells, writes the database, the DEF and the netlist, and only then extracts and
times both corners.

The GDS is merged in KLayout from the final DEF with the kit's cell and SRAM layouts (``flow/lib/gds.py``).
The LEFs are named by their full paths, so the vias survive wherever the DEF lies, and pins are labelled on
the kit's pin text layers.

Release 1.2
-----------

The 115 MHz part (release 1.2, laid out again in releases 1.8 to 1.10) lays out release 1.1's function again inside
release 1.1's abstract. Its settings are in ``flow/meuse_psfp_115`` and its build in ``build/meuse_psfp_115``
(release 1.2's own settings, ``flow/meuse_psfp_release_1_2``, are at commit 2106566). The
flow library's stages are the same, and each new step is off unless the block's settings turn it on.
The outline, the column, the channels and the macros stay. The pins are placed from the abstract of release
1.1's final layout (``signoff/meuse_psfp_release_1_1_abstract.def``), once at the floorplan and again after
the first global placement, so they never move. Each change below follows a cause found on release 1.1's
layout (record Release 1.2 trials).

* **Cells kept out.** Synthesis and every repair keep to the qualified subset: ``cells_dont_use.txt`` keeps
  out the delay cells and the weakest drive of each function that has a stronger one, so the flops are
  ``sdfrbpq_2`` and ``sdfrbp_2``. ``make check-subset`` counts the cells of that list in the delivered netlist
  and fails on any.
* **Placement.** The buffers that synthesis chose before any cell had a place are taken out before placement,
  but for those at ports. Without these, a port's net joins other nets, and in one trial the scan chain ends,
  stitched onto the ``scan_out`` nets, drove the SRAMs' BIST pins and ``res_data[63:56]``. The timed global
  placement weights nets but keeps none of its own repair (``-keep_resize_below_overflow 0``), which had left
  4,394 buffers. Placement aims at a density of 0.58.
* **Slew.** Every repair keeps half of each slew limit in hand, so that weak drivers on long wires keep their
  slack at the sign-off's slow RC, whose capacitance is 12% above the flow's extraction.
* **Ties.** Pins of one kind along one macro's pin edge share a tie cell, up to 8 within 100 um, and the reset
  pins of the flops that have no reset hang under one tie through a planned tree (``buf_2``, ``buf_2`` and
  ``buf_4`` from the flops up). Their nets are ``dont_touch``, since repair gives every pin a tie again.
* **Hold.** Repair uses the buffers of the subset, mostly ``buf_2``. A chain to a flop's data or scan input
  takes about two of them where one delay cell did before.
* **Clock tree.** The fanout limit of 8 binds clock nets in the kit and in the sign-off, and the leaves now
  fill up to it: a cluster may span 120 um, where 60 um held release 1.1's leaves to 3.6 sinks on average.
* **Room beside the column.** The mouths are 100 um wide at 30% density, the rows between them within 100 um
  of the column are held to 35% as well, and the rails' via stacks under the straps in that band are left
  out but for those beside the middle of each strip, more than 30 um from its edges. On release 1.1's plan
  the only overflow of the global route was in the gcells there, under the straps beside the strips' pin
  edges, where the nets leaving a channel turn north and south.
* **Overflow count.** The global-route stage counts the congestion field of the router's report. Its usage and
  capacity fields are summed over layers and can read below capacity on a congested edge.

The margins stay those of release 1.0. Margins derived again from release 1.2's own losses moved the losses
of the next layout further (record Release 1.2 trials), and release 1.2's final layout keeps its losses
within release 1.0's margins.

Release 1.3, the 135 MHz grade
------------------------------

The grade's settings are in ``flow/meuse_psfp_135`` and its build in ``build/meuse_psfp_135``. They start from
release 1.2's and add what 7.407 ns needs. Each new step of the flow library is off unless the block's settings
turn it on, so release 1.2 and release 1.0 build unchanged.

* **Period and budgets.** The settings give the constraints the grade's period and budgets
  (``CLK_PERIOD_NS``, ``HEADER_BUDGET_NS``, ``RESULT_BUDGET_NS``), as the sign-off's mode does.
* **Sign-off RC.** With ``signoff_rc`` the flow's timing after extraction reads the nominal extraction scaled as
  the sign-off scales it (capacitance times 1.12 at slow and 0.88 at fast, ``flow/lib/extraction.tcl``),
  repair on routed wires extracts with a copy of the rules whose capacitance carries the slow corner's scale
  (``flow/lib/rules_scale.py``, made in the build folder at run time), and every estimate before routing
  takes the same scale per corner (``flow/lib/rc_corners.tcl``). ``make flow-signoff`` holds the final layout
  to the sign-off's own endpoint slacks.
* **SRAM clock offset.** The five 512x64 SRAMs are clocked 0.35 ns ahead of their capture registers
  (``flow/lib/clock_offset.tcl``, derived in the plan). Their clock pins leave the clock net before the tree
  is built, the capture groups are padded to the late end of the tree, and each pin then hangs on its capture
  gate's clock input net behind ``buf_2`` stages. The leaf balance of the clock tree and ECO stages leaves
  these pins alone.
* **Hold floor.** Hold repair leaves at least ``hold_setup_floor`` of setup slack (1.0 ns in the grade) on
  every path that it pads, so its cells go on the branch that only the short path takes. Without the floor it
  put 1.46 ns of delay cells on the clear select path into the state SRAM's ``A_ADDR[5]`` (record Stage margins
  of release 1.4).
* **Clock gate lead.** Before the tree every clock is ideal, so synthesis and placement time a clock gate's
  enable as if the gate's ``CLK`` pin saw the edge with the registers. On the tree the gates hang near the root,
  0.5 to 1.1 ns ahead of the registers that launch their enables (``make gate-lead``). With
  ``CLOCK_GATE_LEAD_NS`` set (0.9 ns in the grade), the functional constraints give each gate's ``CLK`` pin
  that lead as a negative latency and its ``GCLK`` pin a latency of 0 until ``clock_tree_built`` is set, and
  the tree stage takes both off before it builds the tree. The sign-off never sees them.
* **Tree.** The tree is built from ``buf_8`` and ``buf_16``. On the estimates at the sign-off's slow RC the
  ``buf_4`` leaves made it up to 10 deep and 3.04 ns late after routing.
* **Floorplan.** The east corridor is 21.6 um wide (the column moves 7.2 um west), because repair split the way
  compare key's nets at 7.407 ns and their routes between channels S01 and S23 overflowed the 14.4 um
  corridor. The mouths are held to 25% and the rows along the column to 25%.
* **Route start.** One gcell row at the top of channel M's mouth, beside the meter configuration strip's pin
  edge, was left with 0 to 4 tracks over by small changes elsewhere. The grade lets the detailed route start on
  up to 4 tracks (``route_overflow_allowed``), which the router cleared in the run that tried it; the release
  run's global route had none. Release 1.3 keeps that setting. Release 1.4 drops it, so its detailed route starts only
  from a global route without overflow.

Release 1.4's settings are kept as released in ``flow/meuse_psfp_release_1_4`` and its build in
``build/meuse_psfp_release_1_4`` at commit 2106566, where ``make release-1.4`` rebuilds it from the committed sources, and its final DEF
is the same file as the one of release 1.4's record.

Release 1.5's settings are kept in the same way in ``flow/meuse_psfp_release_1_5``, with its build in
``build/meuse_psfp_release_1_5``, so ``flow/meuse_psfp_135`` can move on to release 1.6. ``make release-1.5``
at commit 2106566 rebuilds it from the sources of that commit. A build of its final stage at commit 75071ed with 6 threads gave a final
DEF identical to the one of release 1.5's release run.

Wire parasitics
---------------

``flow/lib/rc.tcl`` is generated by ``make rc-fit``. It holds a resistance and a capacitance for each of Metal1
to Metal5, a resistance for each via layer, and signal values for the placement estimate. The per-layer values
serve the global-route estimate, which knows each net's layers, vias and detour, and on which the global-route
stage repairs. ``rc-fit`` routes the final design globally again with that stage's settings and estimates it
once for each layer at a unit value, which gives each net's length on every layer and its vias. Each layer's
R and C is then fitted to extraction over the 500 longest signal nets, for the least sum of relative errors.
Vias keep their values, since the fit can't tell them apart from the wires that they join. The signal values
are the fitted values weighted by each layer's share of the length, times the global route's detour over the
placement estimate's Steiner trees (1.22).

``check-rc`` judges every one of the 500 nets, in C and in R, against a limit of 10%, and prints the share
within it, the median, the sum and the five worst nets with their capacitance per micron, vias and layers. On
the layout of the record Margins and RC:

.. list-table::
   :header-rows: 1

   * - Figure
     - C
     - R
   * - Nets within 10%
     - 72.4%
     - 90.8%
   * - Median net
     - -1.2%
     - +0.5%
   * - Sum of the nets
     - -0.7%
     - -0.1%
   * - Worst net
     - -43.2%
     - -47.1%

Capacitance misses because a wire's neighbours set it: extraction gives 0.12 to 0.20 fF/um between the 5th and
95th percentile of the nets, and a lone Metal4 scan net 1.1 mm long only 0.085 fF/um, while the estimate has one
value for each layer. Resistance follows the length, and misses where the detailed route runs far longer than
the global one (``net583``, 1,000 um routed). Four attempts were made, each on the layout of its time:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets within 10%, C / R
   * - Placement estimate, values fitted on the first full pass
     - 31% / 24%
   * - Placement estimate, refitted on the layout of the record Clock leaves in their regions (reverted)
     - not judged net by net (median -2.3% / +8.3%)
   * - Placement estimate, refitted on the closure route
     - 38% / 43%
   * - Global-route estimate, fitted layer by layer (this table)
     - 72.4% / 90.8%

The flow was re-closed on each new table, and the table refitted on each new layout. A refit still moves some
values by 4 to 10% (Metal1, with 2% of the length, the most), and the layouts themselves differ from one
rebuild to the next (setup 0.67 to 1.17 ns), so the 2% aim for convergence was not reached. The item stays
open in ``signoff/pending``.

Layout checks
-------------

Each check prints one ``CHECK`` line and exits non-zero on a miss. Its ``-bad`` twin runs it on a bad input
from ``tests/cases`` and passes only where the check failed.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Bad input
   * - ``check-clock``
     - latest clock arrival at every flop and SRAM clock pin at most 2.7 ns, and their spread at most
       0.6 ns, for each clock at both corners
     - ``clock/tight_limits.tcl``: limits of a tenth
   * - ``check-rc``
     - the global-route estimate of the 500 longest nets against extraction, each net in C and R
     - ``rc_tight.txt``: a limit of 0.1%
   * - ``check-margins``
     - none of the 200 worst endpoints after extraction passed an earlier stage with that stage's margin
       in hand and then fails, no loss exceeds its margin, and every endpoint has a slack at every stage
     - ``margins_late_extraction.txt``: every final slack 1.5 ns lower
   * - ``spare-report``
     - every standard-cell register within 150 um of a spare cluster, every cluster complete, FIRM and under
       dont_touch, out of the mouth bands, its inputs on its own ties of at most 8 pins, and each spare flop on
       ungated ``clk``, the core reset, ``scan_en`` and a chain (layouts with spare cells only)
     - ``spares/clusters_left_out.txt``: clusters w2 and w20 to w29 and one XOR left out
   * - ``spare-report`` on a layout with joined spare flops
     - each spare flop clocked, on a leaf whose loads are register clock pins alone, within its limits and
       fanout, and within 0.30 ns of the latest sink at slow
     - ``spares/flop_unclocked.txt``, ``flop_gated_leaf.txt``, ``flop_full_leaf.txt``, ``flop_early.txt``:
       one spare flop's clock damaged each way, each to fail for its own reason
   * - ``spare-hops``
     - the hops into and out of every spare flop timed in the shift mode at fast, each with positive hold
       slack
     - ``spares/hop_late_clock.txt``: a spare flop's clock made late

Rules check
-----------

``scripts/check_floorplan.tcl`` holds the settings, the floorplan and the placed design to the targets in
``scripts/floorplan_rules.tcl``, and exits with 1 on any miss:

* utilization at the start of placement within 1% of 53%, and the core's height over width within 0.01 of 1.3
* strips in order from north to south, against the east edge, R0 and MX as planned, channels within 20% of
  their plan, channel R on the south edge
* 10 um back-edge gaps under a hard blockage, no row and no cell over a strip
* every port on its edge and layer, ``clk`` at mid-height, supply pins on TopMetal1 alone
* signals up to Metal5, nothing on TopMetal2
* every flop swapped, nine chains on the planned clocks, no chain mixing clocks or ending on a synchronizer's
  first stage, each ``scan_out`` the AND of its chain end and ``scan_en``, lengths within 2 flops, and the
  ``scan_en`` tree within a fanout of 8

``make check-cases`` runs the check on each damaged design in ``tests/cases`` and fails unless the check
names a failed rule for it.
