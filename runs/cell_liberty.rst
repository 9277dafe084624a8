One cell Liberty revision
=========================

The flow has always built both levels with the kit's cell Liberty in
``libs.ref`` (revision 0.1.4), while sign-off and flat timing read the flow
platform's copies (revision 0.1.3). Sign-off now names the kit's files in the
corner entries of each level's configuration, and flat timing reads them too.
The SRAM views of the two places differ only in how one capacitance is
written.

Run 16 against revision 0.1.4
-----------------------------

``signoff run --only timing`` on run 16's slice, with the corner entries of
0.1.4 and nothing else changed::

   FAIL  slack        55 of 57 items passed, 99 s
         fail setup/func/slow_1p08V_125C: -0.064534 ns (at least 0), u_unmap.residual_depth[9]_reg/Q to u_predictor.g_macro[3].u_hold.q[46]_reg/D; 3 of 10792 endpoints miss, by 0.1483 ns in all

The path starts with ``hold22888``, an sg13g2_dlygate4sd3_1 of 0.87 ns at the
slow corner, on the output of ``u_unmap.residual_depth[9]``. Its two loads
had 0.25 and 0.31 ns of hold slack at the fast corner. The cell is not in the
routed database that the ECO starts from: the ECO's own hold repair put it
there, while it timed the nets of its new cells without wires, and the path
met the repair's margin until every net was routed again. The flow's timing
of the same database with the flow's scaled extraction read the same
-0.0645 ns, so the gap to sign-off lies in the repair, not in the timing.

A first change let the ECO shorten delay cells on failing paths before its
repair. It found none, because the cell was not yet there, and it was taken
out. The ECO's hold repair now keeps 0.15 ns of setup slack.

The slice's ECO
---------------

Run 17 built the slice again to its final database, with straps of 6 um
(grid margin, ``doc/plan.rst``) and the hold repair above. The first ECO,
still on wire load models for the nets that it changes, read::

   eco: setup -0.758 ns, hold -0.224 ns, 6 slew and capacitance violations
   6_eco              WNS  -0.690 ns  TNS    -4.385 ns

Its repair split a fanout of eight with ``fanout22841``, an sg13g2_buf_1 that
the repair saw with no wire and that drove 0.216 pF once routed, at 1.35 ns of
slew. The enable of ``u_input.g_word[5]``'s clock gate behind it missed by
0.69 ns. The slice's ECO now estimates the nets that it changes from their
placement, as the top's does, and the slice gets the clock pin slew fix that
run 12's clock slew called for::

   6_eco              WNS  -0.112 ns  TNS    -0.468 ns  ... hold WNS slow   0.135 fast   0.002 ns

The repair had reached +0.055 ns on its estimates. Every signal net is routed
again after it, and the worst paths then read -0.112 ns. A second ECO round
on that database read -0.138 ns, so further rounds do not converge.
