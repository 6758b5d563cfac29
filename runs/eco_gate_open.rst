ECO gate_open
=============

The first builds of the ECO ``CTRL.GATE_OPEN`` (``eco/gate_open``) on the frozen block of the record Clean
sign-off II, at the commits between aa9b1c5 and aba71df, with 8 threads. The edit ran on the frozen block's
``6_final`` database in the working build, and the ECO's configuration was signed off twice.

The logic
---------

We wrote the change as gates on nets of the frozen netlist before any layout work. The two CTRL bits load
through an AND-OR of a hold term and a load term behind an inverter, so the new bit takes the same pair of
selects with bit 2 of the write data. The gate check has one net that carries the inverted gate enable (the
AND-OR that selects bit 38 of the two filter banks by the stream's bank bit), so an OR with the bit on that
net opens every gate. For the read-back, ``KEY_INNER`` reaches bit 1 through a NAND with address bit 2 and a
select, qualified by a group select. The same term with the new bit was ANDed into the inverted register
values of bit 2. The equivalence checker proved that netlist, edited as text, equal to the patched RTL in
7 s, before the script was written.

The script
----------

``eco.tcl`` finds these nets by query and stops where the structure differs. Four runs stopped on its own
lookups until the patterns matched the database's names, which keep the escapes of synthesis
(``u_ctrl\/command_wdata\[2\]``), and until the reset search took the core reset tree's root as the mux
ahead of it, not a flip-flop. Both reset leaves of the other CTRL bits carry 8 loads, so the bit takes the
nearest leaf of the same tree with room (``net8480``). The first sign-off's frozen check stopped on a cell
and a net of the same name (``eco_gate_open_load``), which the netlist reader refuses, and the net was
renamed.

.. code-block:: text

   eco gate_open: 6 cells placed, 11 fill cells removed, 18 nets rewired
   eco gate_open: 6 cells added, 11 removed, 0 resized, 0 moved
   placed u_ctrl\/gate_open$_DFFE_PP0P_ sg13g2_sdfrbpq_2 546.24 1198.26
   placed eco_gate_enable_open sg13g2_or2_2 744.48 1357.02
   placed eco_gate_open_read sg13g2_nand4_1 571.20 922.32
   route: 0 violations left

The 11 removed cells are fill, and the final stage filled the rest of their runs again. The incremental
route left 26 violations after its first pass and none after the second. Repair on extracted wires found
nothing to change. The paths through the new cells keep at least 2.96 ns of setup at the slow corner and
0.171 ns of hold at the fast corner (through the new flop's output), so the worst paths of the block are
those of the frozen block.

Sign-off
--------

The first whole run failed ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on the ``apb`` run, which
writes random data to ``CTRL`` and read bit 2 back as 1 where the unpatched model expected 0, and it had no
record row. Every other check passed, ``equiv`` among them. With the bench patch, the run with
``--record`` gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   figures: cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27
   SIGNOFF PASS meuse_psfp_gate_open: 31 passed; not applicable: levels, faults, record

The frozen check counts no fill, so the 11 removed fill cells are not among its figures. The planned bounds
(10 cells added, 0 moved, 36 nets rerouted) hold with room.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block (Clean sign-off II)
     - ECO'd block
   * - Setup slack, func, slow (ns)
     - +1.095
     - +1.095
   * - Hold slack, func, fast (ns)
     - +0.077
     - +0.077
   * - Cell area (um2)
     - 677,281
     - 677,397
   * - Wire length (m)
     - 3.531
     - 3.534
   * - Power, workload (mW)
     - 36.82
     - 36.83
   * - Scan flops, length of the chain of ``UNKNOWN_DROP``
     - 4,547, 557
     - 4,548, 558 (the longest chain is 558 in both)

Own checks
----------

``make eco-checks`` passed every check on the ECO'd layout: floorplan rules (0 failed), scan shift through
9 chains and 4,548 flops and its damaged case, scan capture and its two damaged cases, the four-state reset
run on the patched RTL and the final netlist, clock insertion and skew (``clk`` 2.198/0.436 ns slow) and its
two damaged cases, and the proof of the final netlist against the patched RTL (5 s). Utilization is 56.4%,
as on the frozen block.

Channel mouths
--------------

A global route of every net on each final layout, with the global-route stage's settings, gave the same
table for both: the change touches no mouth. The fullest gcell and the number of full ones, by layer:

.. code-block:: text

   channel  Metal1   Metal2   Metal3   Metal4   Metal5
   S01      100% 6   100% 1   100% 7   100% 1   100% 2
   S23      100% 20  100% 7   100% 15  100% 11  100% 5
   F        100% 11  100% 11  100% 1   100% 12  76% 0
   M        100% 68  100% 20  100% 21  100% 16  100% 7
   R        100% 36  100% 9   100% 12  100% 4   100% 8

The usage stored in the ECO's database after its incremental route equals the frozen block's to the last
track on every layer, because the incremental route does not renew it, so these figures come from the route
made again. The mouths have no spare track at their fullest gcell in either layout.

Not checked here: the density deck and the kit's extra DRC rules, as for the frozen block.
