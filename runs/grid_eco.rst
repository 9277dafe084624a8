Grid ECO of the slice (run 38)
==============================

Run 37's grid analysis failed on current density alone::

   via    Via1          57812    0.0118    0.010 117.2%  mA/cut   dcmp_slice VSS (2370.1, 211.7) 10 cuts
   via    Via4          50782    0.0118    0.010 117.2%  mA/cut   dcmp_slice VSS (2370.2, 211.7) 10 cuts
     111.2% of the limit: via Via4 dcmp_slice VSS (2748.18, 249.48) 0.0112 (10 cuts)
   GRID FAIL

Cause
-----

Both items are rail via stacks, the ten-cut stacks of Via1 to Via4 (and
TopVia1) where a Metal1 rail of the slice crosses one of its TopMetal1 straps.
A stack carries the current of the cells on its rail out to the next stack on
either side, 75.6 um away. Its bar is 0.100 mA, which at 1.25 times the
workload and 1.2 V is 96 uW of cells. The cells on the two rails, read from
the final database and the analysis's power table (BIST workload, typical)::

   VSS (2370.18, 211.68)  delaybuf_32_clk_core 30.5 uW, delaybuf_41_clk_core 30.4 uW,
                          clkbuf_3_4_1_clk_core_regs 25.7 uW, delaybuf_31_clk_core 20.9 uW
   VSS (2748.18, 249.48)  clkbuf_2_2__f_clk_core 44.3 uW, delaybuf_48_clk_core 20.7 uW,
                          delaybuf_47_clk_core 20.3 uW, and two sg13g2_buf_16 of the
                          predictor's capture clock, 12.4 and 10.9 uW

Every one is a sg13g2_buf_16 of the clock tree, which the tree stage placed
side by side in the two rows that share the rail. The grid as a whole has room
(the slice's drop is 0.314% of its 0.6% share), and 6 um straps, which would
give more cuts to every stack, cost 0.25 ns of routed setup in run 17. The
maximal-toggle workload's table puts the same cells at the top of the list.

Fix
---

``flow/grid_moves.py`` reads a finished grid analysis (the stacks' currents
from the Metal1 to Metal2 resistors on each rail, their cut counts from the
grid shapes, and the power tables) and the final DEF. For each stack over 85%
of its bar it takes the cells on the rail within one strap pitch, by power
times their share of the stack, and moves them in turn an even number of rows
(so that both rails change and the orientation is kept) to the nearest free
gap within 40 um whose stacks stay under 70% of their bar, until the stack's
estimate is under 75%. It wrote 13 moves from run 37's analysis
(``flow/dcmp_slice/grid_moves.tcl``), 12 of them sg13g2_buf_16 clock buffers.
Two cells (``clkbuf_4_2__f_clk_core_regs`` at 70.5 uW and
``clkbuf_2_2__f_clk_core`` at 44.3 uW) found no place with room, and a
lighter neighbour was moved instead.

To judge the moves before the run, the 13 cells were placed at their new
sites on a copy of run 37's final database and the slice's solve of the
analysis (``tests/grid/ir.tcl``) was run again with the same power table. The
worst rail stack fell from 0.1185 mA (118.5% of the bar) to 0.0849 mA
(84.9%, VSS at (2144.12, 498.96), a stack that received a moved buffer).

``flow/6_grid.tcl`` applies the moves after the clock-fix stage: it checks
each cell's master and starting place against the file (FLW-0070, FLW-0071),
legalizes only the moved cells and stops if the legalizer moved one
(FLW-0072), and routes only their nets again. The electrical and setup ECOs
follow it. Both checks were seen to fail once on a bad input, each a scratch
copy of the moves file with one changed field, on run 37's ``6_fix.odb``::

   [ERROR FLW-0071] grid eco: delaybuf_32_clk_core is at (2368.8, 207.9), not at (2368.9, 207.9) where the moves were written
   [ERROR FLW-0070] grid eco: no sg13g2_buf_8 named delaybuf_32_clk_core in the database

Run
---

The clone of runs 36 and 37 was moved to commit 17a1c3a and the slice was
built from its grid stage with ``make -o build/dcmp_slice/6_fix.odb
NUM_THREADS=8 slice-views slice-gds``, so that the clock-fix database that
the moves name was kept. The slice's late stages::

   6_grid             13 cells moved, 25 nets routed again, 0 violations after 3 passes
                      WNS  -0.024 ns  TNS    -0.031 ns  hold fast -0.027 ns      803 s
   6_drv              3 buffers added, 6 nets routed again (as in run 37)
                      WNS  -0.024 ns  TNS    -0.031 ns  hold fast -0.027 ns    1,338 s
   6_setup            5 cells resized, 9 nets routed again
                      WNS  +0.070 ns  TNS     0.000 ns  hold fast -0.027 ns      680 s
   7_final            WNS  +0.070 ns                    hold fast -0.027 ns      236 s

Before the moves, run 37's ECO stage ended at -0.028 ns, and its setup ECO at
+0.011 ns. The moves left the stage at -0.024 ns, and the setup ECO made the
same first resize and reached +0.070 ns. The hold figure at fast is on the
input ports into ``u_input.stage_data``, as in run 37, where the stage lines'
port budgets differ from sign-off's.

The top's databases are run 37's, since the slice keeps its outline and pins,
and the top's GDS was streamed again with the slice's new GDS.

Sign-off and the project's checks
---------------------------------

The first sign-off of the slice was stopped by mistake, together with a
``make -o build/dcmp_slice/6_fix.odb -o build/dcmp_top/7_final.odb top-gds``
that had begun to route the slice again: ``-o`` keeps the clock-fix database
but still remakes that database's own prerequisites, and the clone's earlier
stages carry the dates of run 37's ``make images``. The make was stopped
before the router wrote its database. A make with a stand-in ``openroad``
that fails, run to find the cause, synthesized the slice again before it
stopped; the new ``1_synth.v`` equals run 39's byte for byte. The rest of run
38 called the GDS writer, sign-off and the checks directly. The top's first
sign-off, started beside the slice's, failed ``lvs`` because the slice's new
GDS had not been signed off yet, and was stopped. Sign-off of the slice, ``signoff run
signoff/dcmp_slice.toml -j 6 --record``::

   PASS  grid         7 of 7 items passed
   PASS  slack        57 of 57 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=23.398 ... setup_slack_ns=0.070232 hold_slack_ns=0.007221

Setup is worst at slow in the functional and BIST modes
(``u_input.word_read[1]_reg`` to ``u_input.u_beat.q[47]_reg/D``), and hold at
fast on the input port ``in_data[45]`` into ``u_input.stage_data[45]_reg``,
whose budget counts from the registers' mean clock arrival; the moved buffers
changed that mean slightly, and the path lost 4 ps against run 37.

Sign-off of the top, run 37's databases with the slice's new views and GDS,
``signoff run signoff/dcmp_top.toml -j 7 --record`` after the slice's::

   PASS  lvs          10 of 10 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 2615 s
   SIGNOFF PASS dcmp_top: 31 passed; not applicable: frozen, rebuilt, record

Setup is +0.190 ns and hold +0.015 ns, on the same paths as in run 37, and the
recorded power of the top moved from 129.48 to 129.44 mW.

With ``--release`` on the same databases, after both levels had recorded
their figures::

   PASS  record       16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1920 s
   SIGNOFF PASS dcmp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1938 s
   SIGNOFF PASS dcmp_top: 32 passed; not applicable: frozen, rebuilt

The project's checks, on run 38's slice and run 37's top::

   scan_shift: 2 passed, 0 failed
   netlist_bist: 11 passed, 0 failed
   flat: pass          (func slow WNS 0.019, into slices 0.019, out 0.284; fast WHS 0.015)
   partitions: pass but for the misses listed in signoff/pending: utilization_dcmp_slice, utilization_dcmp_top
   reset_x: 30 passed, 0 failed
   GRID PASS

.. list-table:: Grid analysis before and after the grid ECO (BIST workload, 1.25 times, typical power, estimates)
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 38
   * - Worst rail via stack of the slice
     - 0.0118 mA a cut, 117.2% of the bar, VSS (2370.18, 211.68)
     - 0.0085 mA a cut, 84.5% of the bar, VSS (2143.38, 498.96)
   * - Stacks over the bar
     - 2 (on each of Via1 to Via4)
     - 0
   * - Static drop, VDD (slice + top)
     - 0.314% + 1.125% = 1.439%
     - 0.314% + 1.125% = 1.439%
   * - Static drop, VSS (slice + top)
     - 0.238% + 0.662% = 0.900%
     - 0.238% + 0.662% = 0.900%
   * - Peak workload
     - BIST, 176.96 mW
     - BIST, 176.92 mW

Run 39, from a clean checkout
-----------------------------

Run 39 is ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a clean
clone of commit 7ac3381 with an empty build folder and an empty home folder.
Its slice came out equal to the databases above: ``6_route.odb``,
``6_fix.odb``, ``6_grid.odb``, ``6_drv.odb``, ``6_setup.odb`` and
``7_final.odb`` byte for byte equal to those of runs 36 to 38, and
``7_final.def``, ``7_final.v``, the abstract and the slow Liberty view as
well (the SPEF differs only in its date line). Its grid ECO therefore found
every cell where the moves file names it. The top is built against these
views, so its databases will differ from run 37's. When this record was
written, the slice's sign-off was in its DRC and the top in its detailed
routing; the run stops with the session, and its stages are kept by their
content stamps in its own build folder, so it goes on from there.
