Release run
===========

``signoff run signoff/meuse_psfp.toml --release`` in the clean clone of commit 809c34f, on the layout that its
``make signoff`` built (the record Clean sign-off), with its own output folder.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults

Every release bar passed, with the same figures as the clean sign-off. The command's verdict covers its own
checks: the project's ``rc_fit`` and ``stage_margins`` still fail and stand in ``signoff/pending``, so the
block is released as 1.0 with those two items open (the 1.0 release notes). The kit's extra DRC rules were not
run, as the note says, and density was not checked.
