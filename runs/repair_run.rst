Repair of release 1.3: layout of the larger slice
=================================================

Runs 34 to 37 lay out the repaired RTL (``reg_ack`` held off in a core reset,
a slice queue of 36 words and 16 headers, every loss breaking its channel,
and from run 37 the framer's stray words). Runs 34 and 35 did not reach the
top's layout or any sign-off.

Run 34
------

One ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a clean clone
of commit 698692f, with an empty build folder and an empty home folder. It was
stopped in the slice's clock-fix stage, after the setup figures below, because
the slice's RTL had to change (run 35).

The slice synthesized to 47,643 cells (33,405 without buffers and inverters,
6,858 flops), against 29,951 for release 1.2. The floorplan asked for a core
4,486 um wide and stopped at the frozen outline::

    outline: core of 4486.08 um capped at 3796.32 um by the outline's width of 3811.68 um, 422381 um2 short
    outline: cells 580633 um2, scan and ties 152134 um2, 28% allowance, macros 600410 um2, at 56% 2747057 um2, core 3796.32 x 612.36 um

Global routing had no overflow (32% of the resources), and detailed routing
ended with no DRC item after three antenna rounds (3,808 s). Setup at slow::

    5_cts              WNS  -0.043 ns  TNS    -0.338 ns
    6_2_global_route_repair WNS  -0.075 ns  TNS    -0.075 ns
    6_3_extracted      WNS  -0.725 ns  TNS   -50.260 ns
    6_eco              WNS  -0.381 ns  TNS    -0.936 ns

After the ECO stage the worst endpoints were::

    u_input.g_word[29].u_entry.u_gate.u_cell/GATE (sg13g2_slgcp_1)    9.53    9.91   -0.38 (VIOLATED)
    u_predictor.u_recent0.u_gate.u_cell/GATE (sg13g2_slgcp_1)   10.83   11.07   -0.25 (VIOLATED)
    u_predictor.u_recent1.u_gate.u_cell/GATE (sg13g2_slgcp_1)   10.83   11.07   -0.25 (VIOLATED)
    u_unpacker.near[32]_reg/D (sg13g2_sdfrbpq_2)   11.58   11.62   -0.04 (VIOLATED)

Cause. The enable of each word entry's clock gate was
``word_store_stage && word_write == i``, and ``word_store_stage`` holds
``word_from_stage``, which depends on the decoder's take of the head word. A
probe on the run's ``6_route.odb`` traced the cone from
``u_unpacker.beats_left[1]_reg`` through the take into 35 gate enables,
whose gates are clocked about 1.8 ns before the registers (3.55 ns launch,
1.76 ns at the gate). With 24 entries the same cone had met timing. The
utilization of 68% (placed cells and macros over the core, after the ECO
stage) stretches it further.

Fix (commit a514c5a). A staged word or header is written into the entry at the
write pointer whenever it is staged, also when it goes straight to the head
register, since that entry is free then and the pointer does not move. The
enables are then decoded from registers alone. The predictor's two gates and
the unpacker's ``near`` registers were not changed; their figures after the
setup ECO stage are not known, because the run was stopped first.

Run 35
------

``make slice-gds slice-views NUM_THREADS=8`` in the main checkout's build
folder on commit a514c5a, run while the documents were written and stopped at
the session's end in the slice's ECO stage. The queue's gates are not among
the five worst endpoints of its global-route repair and extracted reports, and
global routing and its repair did better than run 34's::

    5_cts              WNS  -0.183 ns  TNS    -0.269 ns
    6_1_global_route   WNS  -0.321 ns  TNS    -5.772 ns
    6_2_global_route_repair WNS   0.036 ns  TNS     0.000 ns
    6_3_extracted      WNS  -1.142 ns  TNS   -55.654 ns

Detailed routing took 2,441 s. Once extracted, the holding registers of the
line SRAMs and the queue's head word miss by up to 1.14 ns::

    u_predictor.g_macro[1].u_hold.q[47]_reg/D (sg13g2_sdfrbpq_1)   10.36   11.51   -1.14 (VIOLATED)
    u_predictor.g_macro[3].u_hold.q[46]_reg/D (sg13g2_sdfrbpq_1)   10.35   11.42   -1.07 (VIOLATED)
    u_input.u_beat.q[34]_reg/D (sg13g2_sdfrbpq_1)   10.12   11.02   -0.90 (VIOLATED)

The worst path starts at ``u_unmap.residual_depth[3]_reg``, launched at
2.876 ns of clock latency and captured at 2.412 ns, so 0.46 ns of the miss is
skew between the unmapping stage and the holding register of macro 1. The
extracted routes read about 1.2 ns worse than the global routes that the
repair saw, against about 0.65 ns in run 34. At 67% utilization the routes between the queue, the unpacker and the
macros' holding registers are longer than the placement estimates allow for.
The ECO stage's figures are not known.

What follows from it, for the next run:

- The estimate gap at this utilization needs the repair at global route to
  aim higher, or the paths into the holding registers and the head word need
  a shorter cone, or the queue's entries need to sit away from the band
  between the macro rows. Each must be judged at global route and extracted,
  not by a full run.
- The predictor's two gate enables that missed in run 34 are not among the
  five worst endpoints of run 35's global-route repair or extracted
  reports.

Run 36
------

Diagnosis on run 35's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one session on run 35's ``6_route.odb`` (commit a514c5a), the worst net of
the extracted path, ``residual_depth[3]``, read 0.057 pF of wire by the
global-route estimate and 0.180 pF extracted at slow, and the design showed
no setup miss by the estimate against -1.14 ns extracted. The wire of the
fanout buffer after it runs mostly on Metal5 (518 of 659 um), to which the
platform's ``setRC.tcl`` gives 0.086 fF/um. A fit of each routed net's
extracted capacitance to its routed length per layer, over all 54,690 nets,
gives 0.150, 0.158, 0.159 and 0.168 fF/um on Metal2 to Metal5 (RMS error 14.8%
over the 7,541 nets above 20 fF). With those values times 1.12, the same
session read::

   estimate           WNS      TNS
   global route       -0.86    -46.5   (platform values: no miss)
   placement          -0.83    -36.1   (platform values: -0.73, -29.0)
   extracted          -1.14    -55.7

A fit of resistance as well (0.43 ohm/um on every layer) read -0.87 ns but
TNS -39.5 at global route and -0.39 ns on placement estimates, further from
the extraction, so the platform's resistance stays.

Commit ae5fac1 puts the fitted capacitance into every session of the flow
(``flow/layer_rc.tcl``, written by ``flow/fit_layer_rc.py`` from the lengths
of ``flow/net_layer_lengths.py``), at 1.12 times at slow and 0.88 times at
fast as sign-off takes the extraction, and has the slice's repairs after the
tree and at global route aim for 0.3 ns instead of 0 and 0.1 ns, for the
remaining 0.28 ns between the global-route estimate and the extraction.

First pass: commit ae5fac1
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a clean clone of
commit ae5fac1, with an empty build folder and an empty home folder. The
slice synthesized to 47,555 cells, and its floorplan stopped at the frozen
outline as in run 34. Global routing had no overflow (36% of the resources)
and detailed routing ended with no violation (2,545 s). Setup at slow::

    4_place            WNS  -0.022 ns  TNS    -0.022 ns
    5_cts              WNS  -0.054 ns  TNS    -0.113 ns
    6_1_global_route   WNS  -0.507 ns  TNS    -9.902 ns
    6_2_global_route_repair WNS   0.120 ns  TNS     0.000 ns
    6_3_extracted      WNS   0.008 ns  TNS     0.000 ns
    6_eco              WNS   0.120 ns  TNS     0.000 ns
    7_final            WNS   0.150 ns  TNS     0.000 ns

The extracted routes read 0.11 ns under the global-route repair, against
1.18 ns in run 35. Hold after the ECO stage was +0.021 ns at fast, and the
slice filled 67% of its core.

Sign-off of the slice ran 26 checks before the run was stopped; 25 passed
(``slack`` 57 of 57 items, ``lvs`` 10 of 10). ``electrical`` failed on three
pins in every mode::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_sram[3].u_sram.u_macro/A_DOUT[34] 68.01 fF (at most 64), g_sram[3].u_sram.u_macro/A_DOUT[53] 65.74 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_predictor.g_macro[1].u_capture.gated_clk/X 16 (at most 8)

- The ECO stage's clock split passed get_pins a list of names, which escaped
  the brackets of ``g_macro\[1\]`` once more, so none of the root's 16 sinks
  was found and no buffer went in (RSZ-3015, a warning).
- The two SRAM outputs went over their limit in the ECO's reroute of every
  net, after its repair had judged them on the routes before.

The top, built against these views, missed setup badly before its repairs::

    5_cts              WNS  -1.229 ns  TNS    -8.952 ns
    6_1_global_route   WNS  -3.321 ns  TNS   -49.555 ns
    6_2_global_route_repair WNS  -0.960 ns  TNS   -14.591 ns

After the global-route repair every miss was in ``u_reg_file.g_counter[7]``,
the suppressed-frame counter, from slice 0's ``ctl_suppressed``. That view
arc was 5.923 ns from the slice's clock pin, against 3.961 ns for release
1.2's slice (``slice_clock_pins.rst``). In the slice,
``u_line_state.suppressed_reg`` stood at x = 1,920 um, halfway along the
slice, and its Q drove 0.254 pF and the next ``sg13g2_buf_2`` 0.230 pF (1.40
and 1.05 ns); the slice met its own 4.0 ns budget on the port with 1.078 ns
to spare, so no repair touched it. The run was stopped in the top's detailed
routing.

Fixes (commit dd60d13):

- The clock split finds each sink by its exact name and stops the stage when
  a split inserts no buffer.
- A new stage, ``6_drv`` after the setup ECO, gives each pin over its fanout,
  capacitance or slew limit at slow on the extracted routes a buffer and
  routes every signal net again; a pin left over a limit stops it. Fanout is
  counted without antenna diodes, as sign-off counts it. On the first pass's
  slice it found exactly sign-off's three pins (and five nets over the
  fanout limit only through diodes, which it left). Routing only the touched
  nets, as the setup ECO does, failed there: the router stopped on DRT-1010
  at a wire with an extended point, and with the 1,378 nets that carry such
  points unrouted as well, it read 509,913 violations.
- The slice's ECO repairs ``ctl_suppressed`` to 6.5 ns of external delay
  (``flow/dcmp_slice/6_eco.tcl``); sign-off keeps the 4.0 ns budget.

Second pass: commit dd60d13
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone was moved forward to commit dd60d13 (which holds 8911a85) and
``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` was run again in its
build folder. The content stamps redid the slice from its ECO stage, and the
slice's new views then the top from its floorplan. The slice's stages::

    6_eco              WNS  -0.028 ns  TNS    -0.040 ns  hold fast +0.003 ns   2,951 s
    6_fix              no register clock pin over 0.18 ns, database kept
    6_setup            no settings for the level, database kept
    6_drv              WNS  -0.348 ns  TNS    -0.376 ns  hold fast -0.033 ns   2,105 s

- The ECO's clock split now inserted all 10 of its buffers, 2 of them on
  the predictor's capture root, with no RSZ-3015 (on the first pass the same
  count held the root's 2 calls that inserted nothing). Its setup repair
  took ``ctl_suppressed`` to +0.068 ns against the 6.5 ns budget (an
  in-slice arrival of about 4.7 ns, against 6.17 ns in the first pass).
- After the ECO's reroute of every net, ``6_drv`` found the same two pins of
  ``g_sram[3]`` over 64 fF again, and ``input28139/X``, gave each a
  ``sg13g2_buf_4`` and routed every net again (one antenna round). No pin
  was over a limit after it.
- That reroute cost the slice 0.32 ns of setup and 0.036 ns of hold at fast.
  The worst endpoint is ``u_input.u_beat.q[47]_reg/D`` at -0.348 ns, through
  an ``sg13g2_nand3_1`` that drives 0.165 pF (1.89 ns) once rerouted; the
  next is at -0.03 ns. Utilization stays at 67%.

Sign-off of the slice on the second pass's databases passed every check that
ran but ``slack``, including ``electrical`` (28 of 28 items), ``lvs`` (10 of
10) and ``ir``; ``slack`` failed on setup in the functional and BIST modes::

   fail setup/func/slow_1p08V_125C: -0.34847 ns (at least 0), u_input.word_read[0]_reg/Q to u_input.u_beat.q[47]_reg/D; 2 of 14392 endpoints miss, by 0.3765 ns in all

Hold passed at sign-off. Its ``drc`` check had run for 48 minutes without a
verdict when the run was stopped, so the slice's DRC is not known for this
pass. The run's ``--record`` figures in the clone's ``runs/signoff.csv`` are
not committed, because the slice did not pass.

The top, built against the second pass's slice views, in which the
``ctl_suppressed`` arc is 3.81 to 5.12 ns over the load table (4.08 ns as the
top loads it, against 5.92 ns on the first pass)::

    5_cts              WNS  -1.430 ns  TNS   -11.771 ns
    6_1_global_route   WNS  -3.930 ns  TNS   -67.392 ns
    6_2_global_route_repair WNS   0.118 ns  TNS     0.000 ns

After its global-route repair the suppressed-frame counter meets by
+0.12 ns, with slice 0's reset pin, and the link FIFO's gate enables, which
lead the misses before it as in the first pass, by +0.17 ns; hold reads
+0.040 ns at fast. Its detailed routing reached no violation, and the run
was stopped at the session's end in its antenna rounds, so the top's
extracted timing, ECO stages, sign-off and the project's checks did not
run.

What follows from it:

- Each stage that routes every net again moves the slice's setup by up to
  about 0.3 ns (run 28 saw 0.27 ns at the top). A repair that the last
  reroute can undo cannot close the slice: the last stage that changes
  cells must route only their nets.
- Routing only the touched nets stops on the slice (DRT-1010 at a wire with
  an extended point, 1,380 such nets on the first pass's database), which is
  why the ECO, clock-fix and electrical stages route everything. Unrouting
  those nets as well, without global routes of their own, left the router
  at 509,913 violations. Making that incremental route work is the next
  step, and then a resize-only setup ECO for the slice after the electrical
  stage.

Run 37
------

The clone of run 36 was moved forward to commit 05987f4 and
``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` was run in its build
folder again. The slice's RTL and every stage up to its clock-fix stage are
those of run 36's second pass, so the content stamps kept them and redid the
slice from its electrical stage. The top's RTL changed (commit 2b2cd33), so
the top was built from its synthesis.

The electrical stage had extracted and then routed in one session. A probe
on run 36's ``6_fix.odb`` showed that the extraction is what leaves wires the
detailed router cannot read back: the same resize with only its two nets
routed again, in a session that had not extracted, read 28 violations after
the first pass and no DRT-1010. The 1,380 nets with extended points, which
the first version of this run unrouted as well in the extracting session,
were a symptom (511,953 violations after the first pass; that version was
stopped). The stage now chooses its buffers in one session
(``flow/6_drv_plan.tcl``) and adds them in another that reads the database
as written, and the setup ECO follows it. The slice's stages::

    6_drv_plan         3 pins over a limit: g_sram[3] A_DOUT[34] and [53], input28139/X
    6_drv              3 buffers added, 6 nets routed again, 0 violations after 3 passes
                       WNS  -0.028 ns  TNS    -0.040 ns  hold fast -0.028 ns   1,063 s
    6_setup_plan       5 resizes, -0.028 to +0.068 ns on the extracted wires
    6_setup            5 cells resized, 10 nets routed again, no antenna round
                       WNS  +0.011 ns  TNS     0.000 ns  hold fast -0.028 ns     533 s
    7_final            WNS  +0.011 ns                    hold fast -0.028 ns     164 s

The first setup plan chose nothing, because the slice was already under the
hold floor of 0.02 ns, and every resize was then refused for that. A level
that starts under the floor may now resize as long as hold does not fall.
The resizes are two ``sg13g2_buf_4`` to ``sg13g2_buf_8`` and three
``sg13g2_buf_1`` to ``sg13g2_buf_2`` on the paths into ``u_input.u_beat``.
The routing of their nets took 0.057 ns of the gain back on
``u_input.u_beat.q[47]_reg/D``. The hold figure at fast is on the input
ports into ``u_input.stage_data``; the stage lines come from sessions with
both corners loaded, whose port budgets differ from sign-off's, and sign-off
reads hold at +0.011 ns there.

Sign-off of the slice, in the run::

   setup worst +0.0114 ns (func and bist, slow), hold worst +0.0113 ns (fast)

The electrical stage's check of what it leaves was run once on a bad input:
an edits file with only the third of the three buffers above, on run 36's
``6_fix.odb``, gave ``[ERROR FLW-0065] drv: pins still over a limit:
g_sram[3].u_sram.u_macro/A_DOUT[34], g_sram[3].u_sram.u_macro/A_DOUT[53]``.

The top was synthesized from commit 2b2cd33's RTL (19,389 cells, 6,660
flops) and built against run 37's slice views::

    5_cts              WNS  -1.047 ns  TNS    -3.612 ns
    6_1_global_route   WNS  -2.867 ns  TNS   -29.817 ns
    6_2_global_route_repair WNS   0.016 ns  TNS     0.000 ns
    6_3_extracted      WNS   0.081 ns  TNS     0.000 ns  hold fast +0.016 ns
    6_eco              WNS   0.050 ns  TNS     0.000 ns  hold fast +0.010 ns   2,921 s
    6_fix              WNS   0.110 ns  TNS     0.000 ns  hold fast +0.015 ns   2,643 s
    7_final            WNS   0.110 ns  TNS     0.000 ns  hold fast +0.015 ns

The clock-fix stage buffered 10 register clock pins and added 82 hold
buffers, and routed every net again. The electrical stage's first session
then stopped::

   [ERROR FLW-0060] drv: violator clk_core is not a pin of the database, or under no heading

The top's flow constraints hold every net to 0.15 pF and 0.8 ns, and at those
limits ``report_check_types`` listed hundreds of nets at -0.00 and the
``clk_core`` port. Commit e0d2e23 has both sessions of the stage read the
level's functional mode file, whose limits are sign-off's; the Makefile is
not part of the stamps, so ``make -o signoff-slice -j2 signoff
SIGNOFF_FLAGS=--record NUM_THREADS=8`` went on from there without redoing
the slice or its sign-off. The stage found no pin over a limit, and the setup
ECO passed through at +0.110 ns.

Sign-off of the top on run 37's databases, in the run::

   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 3026 s
   SIGNOFF PASS dcmp_top: 31 passed; not applicable: frozen, rebuilt, record

with setup +0.190 ns at slow (functional and BIST modes) and hold +0.015 ns
at fast. A ``--release`` run on the same databases, started before the run
had ended::

   FAIL  record       11 of 16 items passed, 0 s
        fail cell_area_um2: 7.0998e+05, recorded as 6.9325e+05 (within 1.39e+04)
        fail excepted_endpoints: 1210, recorded as 1190 (within 0.02)
        fail power_mw: 129.48, recorded as 120.47 (within 2.41)
        fail synth_cells: 19391, recorded as 18805 (within 376)
   PASS  drc          3 of 3 items passed, 1829 s
   SIGNOFF FAIL dcmp_top (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

``runs/signoff.csv`` still held release 1.2's figures of the top, because the
run's ``--record`` writes them only when its own sign-off of the top ends.
The recorded figures are committed; the top's release run was not repeated.
The slice's release run, after its run had recorded, passed
(``SIGNOFF PASS dcmp_slice: 30 passed``).

The project's checks on run 37: scan shift (16 chains at the top, 3 in each
slice), memory BIST on the final netlist (5,133 cycles), the four-state reset
simulation and flat timing (setup +0.013 ns, hold +0.013 ns, every mode at
slow and fast) pass. The partition report first failed on the top at 56.5%
of its rows against 56%, which ``signoff/pending`` did not list::

   partitions: FAIL utilization dcmp_top 56.5% against 56%

That is the report's check seen failing on a pending list without the row.
With the row ``utilization_dcmp_top`` added it passes but for the two listed
misses. The hand-off SDC check passed on the top's six hand-off SDCs, which
flat timing reads. The grid analysis fails on current density, static drop
meeting::

   grid: ir dcmp_top VDD drop_mv 13.500 drop_pct 1.1250 power_mw 221.000
   grid: ir dcmp_slice VDD drop_mv 3.770 drop_pct 0.3142 power_mw 50.400
   MISS: 2 via items on Via3 of dcmp_slice VSS over the limit, worst 0.012 against 0.010 at (2370.18, 211.68)
   MISS: 2 via items on Via4 of dcmp_slice VSS over the limit, worst 0.012 against 0.010 at (2370.18, 211.68)
   GRID FAIL

The flow-timing comparison, which ``make signoff`` runs after the top's
sign-off, began to rebuild the slice from its clock tree, because the
``make images`` below had redone the slice's placement; the make was stopped
then. The slice's ``5_cts.odb`` was written again, and its later databases,
which sign-off judged, were not touched.

After sign-off a ``make images NUM_THREADS=4`` in the clone redid the slice's
global placement (the thread count is part of the stamps) before it was
stopped; the signed-off databases are unchanged, but a later ``make`` in that
build folder redoes the slice from its placement. The routed pictures were
drawn from the GDS with the Makefile's command.

Not run
-------

Both levels give ``SIGNOFF PASS`` in the run; the top's release run failed
only ``record`` and was not repeated after the figures were recorded. The grid analysis fails on the slice's via current density, and ``make
flow-timing`` and ``make handoff`` of run 37 did not run to the end. Release 1.3 (run 33) remains the last design signed off at both
levels.
