Flow against sign-off on release 1.4
====================================

Release 1.4's flow read 31 of the 200 worst slow setup endpoints more than 0.05 ns away from the sign-off
(84.5% within, 95% needed), every one of them pessimistic. We traced them on release 1.4's final layout (the
main build of commit ebf85a6, whose 6_final.def is identical to the release clone's), with the sign-off's
timing group run again (``signoff run signoff/meuse_psfp_135.toml --only timing``, own output folder) to get
its slow parasitics back.

The 31 endpoints
----------------

All 31 are the upper half of the meter's config capture register, ``u_meter/config_held[32]`` to ``[63]``,
on the config SRAM's read path (sign-off slack 0.364 to 0.377 ns, flow 0.051 to 0.054 ns lower). The same
endpoints timed in the flow's own timing engine on the sign-off's slow SPEF come within 0.021 ns of the
sign-off, and all 200 then lie within 0.05 ns. The difference is therefore in the flow's parasitics, not in its
constraints or delay calculation. ``make flow-signoff-split`` (scripts/path_split.py) splits each path, the
flow's extraction against the same timing on the sign-off's SPEF:

.. code-block:: text

   31 endpoints, flow minus sign-off RC, ns     launch clock  capture clock  cell     wire     CRPR     slack
   release 1.4 settings                          -0.040        -0.069/-0.072  +0.000   -0.000   -0.004   -0.034/-0.037
   with extraction_cut_resistance                +0.002        -0.003         +0.000   -0.000   -0.000   -0.006/-0.004

The whole difference lies in the two clock branches. On ``config_held[58]`` the largest single step is the
wire from the config capture gate's root buffer to ``clkbuf_2_1__f_u_meter__00129_`` (0.093 ns at the sign-off).

Cause
-----

The two extractions use the same rules file, but the sign-off sets each cut layer's resistance to the kit's
technology LEF first (Via1 to Via4 20 ohm, TopVia1 4 ohm), while the flow's RC settings (flow/lib/rc.tcl, from
the platform's values) give 2 ohm and 0.4 ohm, and ``set_layer_rc -via`` writes those into the database's cut
layers, which the flow's extraction then reads. Compared net by net on release 1.4's layout, the flow's
resistance was 5.7 times lower on the median net; with the LEF's cut values it is within 0.6%.

The error was there in every earlier release. In release 1.3 the same 64 config endpoints read +0.025 ns on the
mean (flow optimistic, all within the tolerance), where release 1.4 reads -0.052 ns. What release 1.4 changed on
these paths is the launch branch: the config SRAM now hangs on its tap before the capture groups are padded
(``macro_offset_pins_first``) and the ECO trims its offset stages, so its clock runs through six buf_2 stages
with short wires, while the capture branch keeps the gate's own tree with long wires. The missing cut
resistance, which had partly cancelled between the two branches, now falls almost all on the capture side.
This last step is our reading of the two layouts' figures; we did not lay out release 1.3 again to prove it.

Candidates that were ruled out by the trace: the bank select's clock gate (its paths are not among the 31), the
dont_touch spare and tie nets (not on these paths), the guarded mouths and hold repair's setup floor (cell and
wire delay of the data path agree to 0.001 ns).

Fix
---

The block's setting ``extraction_cut_resistance`` (release 1.5's settings, section ROUTING) makes every
extraction of the flow set the cut layers to the LEF's resistances first (flow/lib/extraction.tcl: timing on
extracted wires, the corner SPEFs of the views, and repair on routed wires). Release 1.4 and older do not set it
and build as before. The estimates before routing keep the RC settings' via values, so the placement and the
tree stage are unchanged.

The flow-against-sign-off slacks are now timed one corner a session, as the sign-off times them. With both
corners loaded, fast hold read up to 0.046 ns off; alone, 0.038 ns.

.. code-block:: text

   release 1.4's final layout     slow max                fast min                slow min (listed)   fast max (listed)
                                  beyond  mean    max     beyond  mean    max     beyond  max         beyond  max
   flow of release 1.4            31      -0.022  0.054   0       -0.015  0.037   59      0.079       57      0.124
   cut resistance, both corners    0      -0.016  0.022   0       -0.029  0.046   57      0.079       58      0.143
   cut resistance, one a session   0      -0.016  0.022   0       -0.024  0.038   57      0.079       62      0.135
   sign-off's own SPEF, one a session 0   -0.017  0.021   0       -0.023  0.030   57      0.077       61      0.122

Fast max and slow min are listed, not judged, and their differences stay the same on the sign-off's own SPEF,
so their cause is not shared with the slow setup miss. On the worst fast max path (``gate_state[20]`` into
``u_filter/gate_held[20]``, 2.098 ns at the sign-off) the constraints' port budget counts from a different
reference register in the flow (``u_parser``) than in the sign-off (``u_verdict/g_stage[1].held[48]``), and
the two clock arrivals differ by 0.014 ns at each end. We did not mend this. Release 1.5's own figures are in
the record Release 1.5.
