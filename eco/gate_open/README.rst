CTRL.GATE_OPEN
==============

Until the chip's time-aware scheduler is programmed, ``gate_state`` is all zeros, so every frame of a stream
with ``GATE_EN`` set is dropped with reason ``GATE``. Release 1.1 adds ``CTRL`` bit 2, ``GATE_OPEN``, so that
bring-up software can let such frames through before the scheduler runs. While the bit is 1 no frame is
dropped for its gate. Every other check and the verdict order stay as they are. The register map and the rule
for frames in flight during a write of the bit are in the interface specification (APB register map, Where
requests meet).

The block of release 1.0 is frozen and routed, so the change is an ECO on its final database. From release 1.2
the change is part of the RTL. ``make release-1.1`` at commit 2106566 builds release 1.0's block, makes the ECO
on it and signs off both.

What changes
------------

- ``rtl.patch`` adds the register bit in ``psfp_ctrl``, its read-back, and the term in the gate check of
  ``psfp_filter``.
- ``bench.patch`` adds the bit to the reference model and a run of the testbench, ``gate_open``, for the
  cases of the change.
- ``eco.tcl`` edits the frozen block's ``6_final`` database. It finds the other ``CTRL`` bits, their load
  terms, the inverted gate enable and the read-back terms of ``CTRL`` bit 1 and bit 2 by query, and stops
  where the structure differs from the one the change was planned on. It adds 6 cells: a scan flop on the
  clock leaf of the other ``CTRL`` bits, next after ``UNKNOWN_DROP`` in its scan chain, with its reset from
  the nearest leaf of the core reset tree that has room under the fanout limit; an AND-OR and an inverter
  for its load; an OR on the inverted gate enable; a NAND and an AND for bit 2 of a ``CTRL`` read. Each new
  cell takes a run of fill cells beside the cell it serves, and only those fill cells are removed. No placed
  cell moves. The rewired nets lose their wires and are routed again incrementally, and a second session
  repairs on extracted wires. ``reports/5_3_eco_edit.txt`` and ``reports/5_3_eco_changes.txt`` in the build
  folder list what it placed, removed and rewired.

Building it
-----------

``make eco-gate-open`` copies ``design.json``, ``rtl/``, ``tb/`` and ``model/`` to
``build/meuse_psfp_gate_open/src``, applies the patches there in name order, synthesizes the patched RTL for
the equivalence proof, runs ``eco.tcl`` on the frozen block's database (built first where needed), and then
the fill, GDS and view stages of the flow in ``build/meuse_psfp_gate_open``. ``make eco-checks`` adds the
project's own checks on that layout, and ``make signoff`` runs both sign-off configurations,
``signoff/meuse_psfp.toml`` for the frozen block and ``signoff/meuse_psfp_gate_open.toml`` for this one.
The views of release 1.1 are committed in ``views/gate_open`` by ``make eco-views-commit``.
