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
on that database read -0.138 ns, so further rounds do not converge. The ECO's
setup margin is now a setting of each level, 0.2 ns in the slice.

Each ECO below starts from the routed slice of the straps named, with the
estimates of the changed nets and the margins given. The figures are the
flow's own, on the ECO's scaled extraction at cell Liberty 0.1.4.

.. list-table:: Slice ECO variants of run 17
   :header-rows: 1

   * - Straps
     - Changed nets
     - Setup margin (ns)
     - Repair reached (ns)
     - Routed setup (ns)
     - Routed hold, fast (ns)
   * - 6 um
     - wire load, no wire
     - 0.05
     - +0.055
     - -0.690
     - +0.024
   * - 6 um
     - placement
     - 0.05
     - +0.055
     - -0.112
     - +0.002
   * - 6 um, second round
     - placement
     - 0.05
     -
     - -0.138
     - +0.008
   * - 6 um
     - placement
     - 0.20
     - +0.120
     - -0.103
     - -0.003
   * - 4 um
     - placement
     - 0.05
     -
     - -0.219
     - +0.024
   * - 4 um
     - placement
     - 0.20
     - +0.190
     - +0.020
     - +0.026

The 6 um straps (``doc/plan.rst``, grid margin) took the extracted slack
before the ECO from -0.504 to -0.758 ns, because their via stacks block more
of Metal2 to Metal4, and no ECO closed that. The slice keeps its 4 um straps,
and the via stacks stay at 97.1% of the 70% bar.

The last of these closed setup and hold but failed sign-off's clock check::

   fail slew/func/typ_1p20V_25C: 182.99 ps (at most 150), u_predictor.write_enable[3]_reg/CLK; 1 of 5068 pins over

The register hangs on a trunk net of the tree, 613 um from its buffer, and
read 146 ps in run 16. The clock fix stage left it, because its 0.125 ns of
hold slack at fast was under the stage's 0.15 ns of room. The ECO now gives
every register clock pin over 300 um from its driver a buffer of its own,
ahead of its repair and routing::

   eco: 4 register clock pins over 300 um from their driver buffered
   6_eco              WNS   0.104 ns  TNS     0.000 ns  ... hold WNS slow   0.053 fast   0.026 ns
   clock fix: 0 register clock pins over 0.18 ns at slow

``signoff run --only timing`` on that database, with the kit's 0.1.4 views::

   PASS  slack        57 of 57 items passed, 94 s
   PASS  clocks       15 of 15 items passed, 198 s
   figures: period_ns=8.51 setup_slack_ns=0.10394 hold_slack_ns=0.025736

The slice's flow up to the ECO is that of run 16, because the straps and
every earlier setting are unchanged, so this database is the one that the
closing run builds.

No change to the RTL was needed. The slice's worst paths at 0.1.4 end in the
unpacker's ``depth`` and ``near`` registers as well as in the predictor's
holding registers, and a pipeline stage on the path from ``u_unmap`` would not
have reached the unpacker's own loop.
