NWell spacing at the way 0 pin edge
===================================

The sign-off's DRC on the final layout left one marker, rule NW.b1 (at least 1.8 um of PWell between NWell
regions of different nets), reported at (1183.60, 1928.97) um. That point is only the centre of the marker.
The marker itself is a strip 785 um long (x 790.63 to 1576.56 um, y 1928.19 to 1929.755 um) that runs along
the whole pin edge of the way 0 strip, so it cannot be blamed on one tie cell.

Cause
-----

We measured the NWell at every strip's pin edge in the final GDS with KLayout. At the pin edge the SRAM's
NWell reaches 0.225 um beyond its outline. A cell carries its NWell 0.39 um past the row edge on its VDD side,
which is the top of an N row and the bottom of an FS row. A row that faces its VDD side to a pin edge
therefore needs 1.8 + 0.39 + 0.225 = 2.415 um of clearance. The floorplan cuts rows with a halo of 2.0 um.
Because the strips stand on the manufacturing grid in y, the clearance to the nearest row differs from strip
to strip.

Under way 0, the N row at y = 1924.02 um ends 2.18 um below the pin edge, so it was not cut. Its cells
(124 sg13g2_tielo, 58 sg13g2_tiehi, 9 sg13g2_sdfrbpq_2 and the fill between them) abut, and their NWell forms
one region from x = 777.84 to 1576.56 um. That region ends 1.565 um below the macro's NWell.

.. list-table::
   :header-rows: 1

   * - Strip
     - Pin edge y (um)
     - Facing row side
     - NWell gap (um)
   * - way 0 (R0)
     - 1929.980
     - N, VDD up
     - 1.565
   * - way 3 (MX)
     - 1562.500
     - FS, VDD down
     - 1.805
   * - filter 0 (R0)
     - 1242.380
     - N, VDD up
     - 1.925
   * - recovery (R0)
     - 207.195
     - N, VDD up
     - 2.460
   * - meter config (R0)
     - 789.740
     - N, VDD up
     - 2.885
   * - bank 1, meter state, way 1, way 2
     - 
     - 
     - 3.885 to 4.310

Way 3 passes by 5 nm and filter 0 by 0.125 um, so the margin is set by how each strip falls on the row grid
and not by the design.

Fix
---

Every cell of that row under the strip is at fault, fill included. The smallest edit that removes the cause
would therefore empty 785 um of the row that lies along the pin edge, moving its 191 cells into the rows
of channel S01 below and rerouting their nets. That is a change to the floorplan rather than an ECO,
so no ECO was made and the final database is unchanged.

The floorplan should cut rows near the strips with a y halo of 2.5 um and keep 2.0 um in x, with the halo set
in the block's settings next to the existing keep-out:

.. code-block:: tcl

   set strip_row_halo 2.5                  ;# SRAM NWell 0.225 past its edge, cell NWell 0.39, NW.b1 1.8
   cut_rows -halo_width_x $macro_halo -halo_width_y $strip_row_halo

From the row positions of this floorplan, that removes the row at y = 1924.02 um under way 0, the row at
y = 1564.92 um over way 3, and the east part of the row at y = 400.68 um, which lies in the blocked gap above
the recovery strip and holds no cells there. Every other row stays as it is. The 191 cells are then placed
elsewhere when the flow runs again from the floorplan.

Checks
------

- The marker's polygon was read from the sign-off's own DRC report.
- The NWell gaps in the table were measured in the final GDS at all nine pin edges.
- No layout was changed, so the router's DRC, the kit's DRC on a new GDS and the sign-off were not run.
- The halo change has not been tried.
