CTRL.SEQ_REQUIRED
=================

Recovery passes a frame that carries no sequence number unchanged, so on a stream with ``RECOVERY_EN`` an
untagged frame bypasses duplicate elimination. Release 1.7 adds ``CTRL`` bit 3, ``SEQ_REQUIRED``. While it is
1, a frame whose stream matched with ``RECOVERY_EN`` and that has no R-tag or HSR tag is dropped with reason
``NO_SEQUENCE`` (11), after ``NO_STREAM`` and before ``OVERSIZE`` in the verdict order. The register map, the
descriptor and the rule for a write of the bit with frames in flight are in the interface specification
(APB register map, Where requests meet), and the order in the plan (Verdict order).

Release 1.6 was the tape-out base, so the change was made in the metal and via layers alone, on the spare cells
of its routed final database. From release 1.8 the change is part of the committed sources and the 135 MHz grade
is laid out with it, so this ECO is no longer built. Its scripts and patches stay here, and ``make signoff`` at
commit 2106566 builds release 1.6, makes the ECO on its final database and signs off both.

What changes
------------

- ``rtl.patch`` adds the register bit in ``psfp_ctrl``, its read-back, and the check in ``psfp_filter``,
  taken after the hit test.
- ``bench.patch`` adds the bit and the reason to the reference model, and a run of the testbench,
  ``seq_required``, for the cases of the change.
- ``eco.tcl`` finds the change's cells and nets in release 1.6's ``6_final`` database by query and stops
  where the structure differs from the one the change was planned on. Its plan pass assigns the spares and
  writes the edit list with the late reason bits' slack before the edit; ``edit_list.txt`` is that list,
  committed. Its edit pass plans again, stops unless the plan equals ``edit_list.txt``, connects the spares,
  routes the touched nets again and writes the ECO's final layout. No cell is added, removed, moved or
  resized.
- ``timing.tcl`` times the change's points on release 1.6's layout and on the ECO's, one corner a session.

The edit
--------

18 spares from clusters w16, w17 and w20 (``edit_list.txt``), next to the control unit and the filter's check logic:

.. list-table::
   :header-rows: 1

   * - Part
     - Spares
     - Connection
   * - Register
     - sdfrbp and mux of w16
     - the mux loads the flop with write data bit 3 on the other ``CTRL`` bits' load select; clock, reset
       and scan pins stay as release 1.6 laid them
   * - Read-back
     - nand2, two inv and a21oi of w16
     - the ``CTRL`` read select (the nand2 of its two terms and an inverter) gates the bit in the a21oi, whose
       third input is the old term of the read-back, cut from its driver's output and inverted; the a21oi
       drives the old term's net
   * - Condition
     - two nand2 and the mux of w17, a nor2 of w16
     - ``SEQ_REQUIRED``, the hit register, ``RECOVERY_EN`` of the selected bank and the parser's ``NONE``,
       masked by the sequence flag on the mux's select (its A1 stays on the tie)
   * - Reason bits 0 and 1
     - nor2 and inv each, w17
     - the parser's bit ORed with the condition, into the AND-OR that forms the bit
   * - Reason bit 2
     - inv and nor2, w20
     - the parser's ``NONE`` cleared by the condition, into the AND-OR that forms the bit
   * - Reason bit 3
     - nor2 and inv, w20
     - the parser's bit ORed with the condition, ahead of the kept NOR and the verdict's delay line

Each reason bit 0 to 2 is formed as the parser's bit, or the check's bit where the parser's reason is
``NONE``. The check's bit arrives late, and the parser's bit and ``NONE`` come straight from registers. The
condition holds only where the parser's reason is ``NONE``, so it can enter at those early inputs: with it
set, the AND-OR gives 1 on bits 0 and 1 and 0 on bit 2. The late path through each AND-OR keeps its cells and
wires, and no cut after a bit's buffer is needed.

Building it
-----------

``make eco-seq-required`` copies ``design.json``, ``rtl/``, ``tb/`` and ``model/`` to
``build/meuse_psfp_seq_required/src``, applies the patches there in name order, synthesizes the patched RTL
for the equivalence proof, checks the plan against ``edit_list.txt``, runs the edit on release 1.6's final
database (built first where needed), and then the GDS and view stages in ``build/meuse_psfp_seq_required``.
``make eco-seq-required-checks`` adds the project's own checks on that layout, and ``make signoff`` signs off
release 1.6 and then release 1.7 with ``signoff/meuse_psfp_seq_required.toml``. The views of release 1.7 are
committed in ``views/release_1_7`` by ``make eco-seq-required-views-commit``.
