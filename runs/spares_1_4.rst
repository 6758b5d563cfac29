Spare cells, release 1.4
========================

The grade was built again from its current RTL with spare clusters and no other change, by ``make THREADS=4
final`` on commit c8c7ddb in a build seeded with release 1.3's full build (synthesis and floorplan were reused,
placement onward ran again). The comparison is release 1.3's build as seeded, made by the same tools. The last
flow commit changed a comment of the tree stage, and the tree stage ran again under the checks with the same
database as its result.

Placement
---------

The flow put 75 clusters: 48 in the west region and 27 in the channels (4 each in S01, S23 and F, 7 in M and
8 in R). Six west clusters were added after the grid, for registers near the column, where the thin rows keep
the grid's centres out. With global placement's positions the worst reach was 143.1 um, and after detailed
placement 145.0 um:

.. code-block:: text

   spares: 75 clusters, 48 west and 27 in the channels, worst reach 143.1 um before legalization
   reset tree _3042_: 287 pins, 2 levels
   ties: 6198 pins share 245 tie cells, 6198 tie cells removed
   CHECK spares PASS stage=3_place clusters=75 flops=48 ties=198 worst_reach=145.0um
   reach: worst 145.0 um, from u_verdict/g_entry[3].held[14]$_DFF_P_ to cluster r1, over 4610 registers and 75 clusters

The core reset went from 239 to 287 pins with the 48 spare flops, and tie sharing counted the same 6,198 pins
as before, so it left the spares' 198 ties alone (7 or 8 pins each in the west, 4 or 5 in the channels). The
first trial placed clusters in the thin rows along the column, which are partial blockages, and the placement
check failed on 167 fixed cells there. The clusters now keep out of every blockage.

Final layout
------------

The spare report on the final layout gives the same 75 clusters and 145.0 um. Every spare flop is a sink of
``clk`` with no gate on its branch, 18 of them behind leaf balance buffers inserted after the flops were
frozen, and each is on the core reset, on ``scan_en`` and in a chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - With spares
   * - Placement: cells, area (um2)
     - 33,985, 577,656
     - 35,022, 591,186
   * - Placement, slow: setup, hold (ns, ideal clocks)
     - -0.138, -0.224
     - -0.138, -0.187
   * - Placement, fast: setup, hold (ns, ideal clocks)
     - +2.350, -0.119
     - +2.352, -0.111
   * - Tree stage: setup, hold (ns)
     - +0.091, +0.050
     - -0.002, +0.050
   * - Global route: overflow (tracks), setup, hold (ns)
     - 0, +0.059, +0.057
     - 0, +0.056, +0.045
   * - Final, slow: setup, hold (ns)
     - +0.131, +0.189
     - +0.056, +0.204
   * - Final, fast: setup, hold (ns)
     - +1.999, +0.045
     - +2.060, +0.046
   * - clk at slow: insertion, skew (ns), pins
     - 2.151, 0.520, 4,490
     - 2.225, 0.534, 4,538
   * - clk at fast: insertion, skew (ns)
     - 0.880, 0.232
     - 0.947, 0.246
   * - Cells and area of the final layout (um2)
     - 37,219, 636,798
     - 38,329, 653,257
   * - Spare cells and their area (um2)
     - none
     - 984, 13,140
   * - Global route of every net at +0.10 (tracks over)
     - 544
     - 448

The placement slacks are estimates on the placed database with ideal clocks, read at both corners by hand in
the layout tool as the stages read them; hold is repaired only once the trees stand. The final slacks are those
of ``scripts/corner_slacks.tcl`` (functional mode as signed off, the sign-off's RC).
The worst setup path at slow is the meter's ``upd_committed_parts[63]``. The sign-off's own groups on the
layout (``--only structure,equiv,rtl``, ``--only slack,electrical,placement`` and ``--only
routing,antenna,grid,clocks,frozen``) all passed, with setup +0.159 ns and hold +0.060 ns, against +0.111 and
+0.029 ns in release 1.3's record.

Checks
------

All passed on the layout with spares: ``make check`` (floorplan, placement), ``check-cases``, ``gate``,
``gate-cases``, ``check-scan`` and ``check-scan-capture`` with their bad cases at placement and at the end
(4,610 flops in 9 chains, the longest 565), ``check-reset`` on the synthesized and the final netlist,
``check-clock`` with its bad cases, ``check-final``, ``equiv-place``, ``equiv-final``, ``equiv-bad``,
``spare-report`` at both stages and ``spare-report-bad``. No check needed a change to count the spare flops.
The cell table gained a spare class, so that the tie target still counts the block's 245 ties.

The report's other rules were seen to fail once, on a copy of the final database damaged by hand: a spare
flop's reset moved to ``rst_n`` and its scan enable to ``scan_mode``, another flop clocked from a clock gate, a
tie input cut, and a cell moved into channel M's mouth band and left PLACED without dont_touch. Each gave its
FAIL line. The copy is not a committed case.

The equivalence checker proves the spare flops as free registers that nothing reads with ``scan_en`` low, and
lets off the 75 antenna cells, which only load a net. The job stays as it was, and the EQUIV line now gives
that count (tools/README.rst).

Without the spare settings the grade's placement, tree, ECO and final stages gave the same databases byte for
byte as release 1.3's. Release 1.2 and release 1.0 were not built; their settings set no spare cells, and every
new step runs only under them.

Open
----

* The grade's area goal (650,000 um2) fails: the sign-off's figure is 653,260 um2, of which the spares take
  13,140 um2. The goal was planned before the spares.
* The sign-off's record check would fail on the area (2.6% over release 1.3's record) until a run is recorded,
  and its rebuilt check until the views are made again (the netlist, the scan description and the timing
  models change with the spares).
* Not run: the whole sign-off, goals, power, IR, DRC, LVS, gatesim, views and their checks, the RC fit and the
  stage margins.
* Routing room at +0.10 stays on the pending list (448 tracks over).
