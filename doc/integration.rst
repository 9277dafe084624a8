Integration notes
=================

The link decompressor (``dcmp_top``) goes into the chip as one hard block of
4,315.20 x 2,668.68 um, long west to east, which is the full outline fixed at
RTL freeze. The block contains four instances of the hardened slice
(``dcmp_slice``), each of 3,811.68 x 627.48 um with four
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. The lanes from the PHY enter on the
west edge, the four sample streams leave toward the beamformer on the east
edge, and the register port and test pins sit on the south edge. The supply
taps are on the north edge.

These notes describe the layout of commit 7ac3381 in their tables. The
design on the main branch has since changed the slice's input queue to 96
words in latch entries (commit 71c8ef4), so that the probe's traffic is
delivered whole, and mended the link FIFO's publication (commit 5021a0d).
Run 43 (commit d343412, ``runs/latch_signoff_run.rst``) laid out both levels
of that design, and its slice gives ``SIGNOFF PASS dcmp_slice: 30 passed``.
The README gives the state of its top, its sign-off and its hand-off. The
tables below were not refreshed from run 43's reports, and everything below
is of commit 7ac3381 unless a paragraph names run 43. The ports, pins, clocks,
modes and registers are the same in both. Commit 7ac3381 is release 1.3 with
a repaired RTL: the slice's input queue holds 36 words and 16
headers, which drops frames in some orders of the probe's traffic, ``reg_ack`` is held off while the core domain is in reset, and every
loss that the block sees breaks its channel, including a stray word that the
framer skips while it hunts (see the specification and the interface
description). The refusal of a bad ``LINE_DEPTH``, which release 1.3 added by
an ECO, is part of this RTL. Both levels were built by run 37, one ``make
signoff`` of a clone of commit 05987f4 (``runs/repair_run.rst``). The top's
stages from its electrical ECO on ran with the Makefile of commit e0d2e23,
which has that stage judge pins by the level's functional mode file, and the
rest of run 37 with commit 05987f4 as it is. Run 38 rebuilt the slice in the
same build folder from its new grid ECO stage on, through its electrical and
setup ECOs, final stage, views and GDS (``runs/grid_eco.rst``). Its slice
stages ran at commit 17a1c3a, and its sign-off and checks at commit 7ac3381,
which changes no stage of the flow. The top's databases are run 37's, and the
top's GDS was streamed again with the slice's new GDS.

In run 38 the slice is routed and signed off. ``signoff`` gives ``SIGNOFF PASS
dcmp_slice`` with 29 checks passed, with setup at +0.070 ns at slow in the
functional and BIST modes (``u_input.word_read[1]_reg`` to
``u_input.u_beat.q[47]_reg/D``) and hold at +0.007 ns at fast in all three
modes (``in_data[45]`` to ``u_input.stage_data[45]_reg/D``). With ``--release`` it
gives ``SIGNOFF PASS dcmp_slice`` with 30 checks passed. The slice's cells and macros fill 67% of its core,
against the specification's 56%, because the larger queue has to fit the
frozen outline (``signoff/pending``). The top is routed against run 37's slice
views, and its cells fill 56.5% of its rows, which the partition report counts
as a miss against 56%. Sign-off's timing reports of the top give setup at
+0.190 ns at slow in the functional and BIST modes
(``u_fifo.commit_pointer[0]_reg`` to ``u_fifo.g_entry[25].u_gate.u_cell``) and
hold at +0.015 ns at fast (``u_fifo.g_entry[6].entry[29]_reg`` to
``u_fifo.g_entry[31].entry[15]_reg``), and sign-off of the top in run 37 gave
``SIGNOFF PASS dcmp_top: 31 passed``. Run 38 signed off the same top again
against the slice's new views and GDS, with ``SIGNOFF PASS dcmp_top: 31
passed`` and the same setup and hold figures, and 32 passed with
``--release``. Run 37's grid analysis failed on the current density of a rail via stack
in the slice, at 117.2% of the bar. Run 38's grid ECO moved 13 cells off the
overloaded stacks, 12 of them sg13g2_buf_16 clock buffers, and run 38's grid
analysis passes with 84.5% of the bar at worst (see Supply). The scan shift,
the netlist BIST and the reset simulation pass on the final netlists (the
top's of run 37, the slice's of run 38), and the flat timing passes in every
mode and corner (see Hand-off). Release 1.3 (run 33) stays the last released
block.

Each table names the run and the report that its figures come from, and you
refresh a table by reading the same report of a later run. The tables of the
slice's late stages from its grid ECO on, the slice's clock tree, the flat
timing, the scan chains, the supply currents, the static drop and the power
carry run 38's figures. The tables of the top's late stages, floorplan regions
and pins, clock tree and the reference arrivals of its hand-off SDC rest on run
37's top databases and name run 37. Where run 38 wrote such a report again, its
figures are unchanged.
Figures that rest on the typical SRAM Liberty or on a level's abstract are
marked as estimates. The README and ``signoff/pending`` give what stays open.

State of the build
------------------

The flow takes both levels from the RTL to GDS: synthesis, floorplan with the
scan swap, power grid, placement with scan stitching, clock tree with timing
repair, global routing with repair, detailed routing with antenna repair, an
ECO stage that repairs on the extracted routes and routes again, a clock-fix
stage that buffers clock pins of high slew, an electrical ECO that buffers
each pin over its fanout, capacitance or slew limit on the extracted routes,
resizes a level's named clock leaves, and routes only the changed cells' nets
again, a setup ECO that resizes cells and adds hold delay cells on the
extracted routes and routes only their nets again, fill and the GDS. The
electrical and setup ECOs pass through where they find nothing to mend. Run
38's layout also had a grid ECO stage after the clock fix, which is now in
``eco/``. The
slice's abstract and per-corner Liberty are written from the routed slice, and
the top is built against them. The sign-off verdicts, the figures and what
stays open are in the README and in ``signoff/pending``. Each run is recorded
in ``runs/``.

The flow's parasitic estimates take each routing layer's wire capacitance
from ``flow/layer_rc.tcl``, fitted by ``flow/fit_layer_rc.py`` to the
extraction of the routed slice of run 35 and scaled by sign-off's corner
factors (1.12 at slow, 0.88 at fast); the platform's own values give Metal5
about half its extracted capacitance. The slice's repairs after the clock
tree and at global route aim for 0.3 ns of setup slack, for the slack that the
estimates still miss. The slice's ECO stage repairs ``ctl_suppressed`` to
6.5 ns of external delay instead of the 4.0 ns of its constraints, because the
top's suppressed-frame counter takes it across the top's strip
(``flow/dcmp_slice/6_eco.tcl``); sign-off keeps the 4.0 ns.

The flow times both levels with the functional mode file's own clock
uncertainty and no extra setup margin, except where the top meets the slices.
There the top's flow constraints (``constraints/dcmp_top.flow.sdc``) add 0.25
ns of setup uncertainty at the slices' clock pins and 0.08 ns of hold
uncertainty at the register clock pins in the fanout of the slices' outputs,
because the slice's timing views read those paths optimistic against flat
timing (see Clocks). Sign-off reads the mode files alone. The ECO stage repairs
setup to a margin of 0.2 ns in the slice and 0.1 ns at the top, and hold to
0.05 ns at both levels. The clock-fix stage gives a register clock pin over
0.18 ns of slew at slow a sg13g2_buf_4 of its own. In the slice it does so only
when the pin's hold slack at fast leaves 0.15 ns for the buffer. At the top it
buffers every such pin, and where the ECO's reroute left an endpoint under 0.03
ns of hold, it repairs hold once more to 0.05 ns and routes again. Where the
flow's setup slack at slow is under 0.02 ns, the setup ECO of either level
resizes combinational cells one drive step at a time on the extracted wires, to
a margin of 0.08 ns, and routes only the resized cells' nets again, so that no
full reroute follows its repair. At the top, the tied pins in each square of 40
um share one tie cell, up to 8 pins to a cell. The slice keeps a tie cell for
each tied pin.

The tables give what the late stages did to each level. Their setup figures are
the flow's, at slow. The flow's stage lines time both corners in one session,
in which the slice's input port budgets differ from sign-off's, so in run 38
they read hold at fast at -0.027 ns on the input ports into
``u_input.stage_data``, where sign-off reads +0.007 ns. The slice's ECO and
clock-fix databases are run 37's, which run 38 kept.

.. list-table:: The slice's late stages (ECO and clock fix from run 37, commit 05987f4, the rest from run 38, commit 17a1c3a, ``build/dcmp_slice/logs/6_*.log`` and ``build/dcmp_slice/reports/stages.txt``, flow figures)
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - ECO
     - 10 clock buffers on nets over the fanout limit, 27 register clock pins
       over 300 um from their driver buffered, 300 cells added or changed,
       every net routed again, setup -0.028 ns after the reroute
   * - Clock fix
     - No register clock pin over 0.18 ns at slow, database kept
   * - Grid ECO
     - 13 cells moved off overloaded rail via stacks, 12 of them
       sg13g2_buf_16 clock buffers, each legal where it was moved, 25 nets
       routed again with no violation left, setup -0.024 ns after it
   * - Electrical ECO
     - 3 pins over a limit, the same as in run 37
       (``g_sram[3].u_sram.u_macro/A_DOUT[34]`` and ``[53]``, and
       ``input28139/X``), each given a sg13g2_buf_4, 6 nets routed again, no
       pin over a limit after it
   * - Setup ECO
     - 5 cells resized on the paths into ``u_input.u_beat``, setup -0.024 to
       +0.074 ns on the extracted wires, 9 nets routed again, setup
       +0.070 ns once routed

.. list-table:: The top's late stages (run 37, ``build/dcmp_top/logs/6_*.log`` and ``build/dcmp_top/reports/stages.txt``, flow figures)
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - ECO
     - 24 register clock pins over 300 um from their driver buffered, 236
       cells added or changed, every net routed again, setup +0.050 ns and
       hold +0.010 ns at fast after the reroute
   * - Clock fix
     - 10 register clock pins over 0.18 ns at slow buffered, hold repaired
       with 82 hold buffers, every net routed again, setup +0.110 ns and hold
       +0.015 ns at fast, 0.045 ns of slew at worst on the buffered pins
   * - Electrical ECO
     - No pin over a limit of the functional mode file, database kept
   * - Setup ECO
     - Setup +0.110 ns, over the floor of 0.02 ns, database kept

Release 1.3
-----------

Release 1.3 (run 33, commit 9b1dbdd) is the last block signed off before the
repair. It added the refusal of a bad ``LINE_DEPTH`` (``STATUS`` bit 4,
``DEPTH_REFUSED``) by a functional ECO on release 1.2's routed top
(``runs/line_depth_eco.rst``). The design on the main branch has that refusal
in its RTL, so the build makes no ECO. The ECO's patch and scripts stay in
``eco/`` and run at commit 9b1dbdd only (``eco/README.rst``).

The repaired block keeps release 1.3's ports, pin order, supply pins and
outline height, and its west and east pins stand where they stood. Its die is
2.88 um wider (4,315.20 um against 4,312.32 um), so the slices, the south pins
from ``clk_core`` to ``clk_reg`` and the north taps lie 2.88 um further east.
The slice has 6,858 flops against 5,068, so its scan chains, timing views and
GDS are new. Do not mix release 1.3's views with the repaired block's.

Building
--------

You build everything from a clean checkout with the installed tools, with
``PDK_ROOT`` and ``FLOW_HOME`` set. Each stage writes a checkpoint under
``build/LEVEL/`` and runs again only when its inputs change. Logs go to
``build/LEVEL/logs`` and reports to ``build/LEVEL/reports``.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``all``
     - Both levels to GDS with the slice's views, and the pictures
   * - ``slice-synth`` to ``slice-gds``, by stage (``-floorplan``, ``-pdn``,
       ``-global-place``, ``-place``, ``-cts``, ``-route``, ``-eco``,
       ``-drv``, ``-setup``, ``-final``, ``-gds``)
     - The slice up to that stage
   * - ``slice-views``
     - Abstract LEF and slow, typical and fast Liberty of the routed slice
   * - ``top-synth`` to ``top-gds``, by stage as for the slice
     - The top up to that stage (from the floorplan on, the slice's views
       first)
   * - ``top-views``
     - Abstract LEF and slow, typical and fast Liberty of the routed top, from
       its final database as it stands
   * - ``images``
     - Pictures of both levels after placement and after routing, in
       ``build/LEVEL/reports/``
   * - ``signoff``
     - Every level from the checkout to GDS, ``signoff run`` on the slice and
       then the top, the flow timing and the project's own checks. Fails if
       any of them fails
   * - ``flow-timing``
     - The flow's timing of each final database by mode and corner, compared
       with sign-off's figures on the same database
   * - ``project-checks``
     - ``scan-shift``, ``netlist-bist``, ``flat-timing``,
       ``partition-report``, ``grid-analysis`` and ``ci-reset-x`` on the final
       databases
   * - ``handoff``
     - ``build/handoff/``, the files listed under Hand-off, from the final
       databases after ``make signoff``
   * - ``check-floorplan``
     - Floorplan and scan targets on the latest database of each level
   * - ``ci``
     - What continuous integration runs: ``ci-function``, ``ci-reset-x``,
       ``ci-make-rebuild``, ``ci-place`` and ``ci-early``
   * - ``ci-make-rebuild``
     - The Makefile on a copy of the checkout with stand-in tools, checking
       which stages each change redoes (``tests/make_rebuild/run.sh``)
   * - ``ci-function``
     - Sign-off lock, design, bench, mutants and coverage of both levels
   * - ``ci-place``
     - The slice through global placement, with its constraint, macro,
       supply and floorplan checks
   * - ``ci-early``
     - Early sign-off of the placed slice and the synthesized top
   * - ``long-counter``
     - About 4 ms of overflowing link traffic, which drives ``FIFO_OVERFLOW``
       to saturation. Kept out of CI and the benches for its run time
   * - ``clean``
     - Removes both levels' build folders

``NUM_THREADS`` (default 8) sets the threads of every tool and
``SIGNOFF_CORES`` (default 8) those of the sign-off runs. When other jobs run on
the machine, set both lower, for example ``make all NUM_THREADS=4``. The thread
count is one of the inputs of every OpenROAD stage, so a change of it runs those
stages again. ``BUILD`` moves the build folder.

Hand-off
--------

``make handoff`` fills ``build/handoff/`` from the final database of each level
(``build/LEVEL/7_final.odb``) as it stands, and never runs the flow. Run it
after ``make signoff``, which also writes the flat timing and the grid analysis
that the hand-off copies. The flat timing reads the top's hand-off SDC, so
``make signoff`` writes the top's SDC and SPEF files as well. Run 37 wrote
those, and run 38 wrote them again from run 37's top database. The rest of the
hand-off has not been made from the current databases. On
release 1.0's databases (run 23) ``make handoff`` took 244 s and wrote the rest
of the 87 files that ``files.txt`` lists, and a second run with nothing changed
takes about a second (run 16).

.. list-table:: Hand-off files, in ``build/handoff/`` (LEVEL is ``dcmp_slice`` or ``dcmp_top``)
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``LEVEL/LEVEL.gds``
     - Layout, streamed from the final DEF with the cells' and macros' own
       layouts. It must be the GDS that sign-off judged
   * - ``LEVEL/LEVEL.lef``
     - Abstract (see Floorplan and keep-outs)
   * - ``LEVEL/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views, each written in an OpenROAD session of its own. The
       slice's must be the views that the top was signed off with. Their
       setup and hold arcs carry no OCV (see Clocks)
   * - ``LEVEL/LEVEL.v``
     - Netlist without supply pins, and without the cells that have no signal
       pin (fill, tap and decap), as sign-off simulates it
   * - ``LEVEL/LEVEL.pg.v``
     - Netlist with supply pins and every cell, for LVS
   * - ``LEVEL/LEVEL_slow.spef``, ``_fast.spef``
     - Parasitics at max RC (slow) and min RC (fast)
   * - ``LEVEL/LEVEL.MODE.CORNER.sdc``
     - Stand-alone constraints of each mode (``func``, ``shift``, ``bist``) at
       ``slow`` and ``fast``
   * - ``LEVEL/timing/MODE/CORNER/setup.rpt``, ``hold.rpt``
     - Sign-off's worst setup and hold paths of each mode at each corner
       (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
   * - ``timing_summary.txt``
     - Worst setup and hold slack of each level, mode and corner from sign-off,
       and the flat timing summary
   * - ``flat_timing/``
     - Flat timing of the whole block, the four slice netlists in place of the
       slice's views, against the top's hand-off SDC of each mode and corner:
       setup and hold paths and a summary for each mode at slow and fast, and
       ``summary.txt`` over all of them
   * - ``grid_analysis.txt``
     - Grid analysis of both levels: the peak workload and its power, the
       static drop per rail and level, and the worst current density by pin,
       strap, via and tap
   * - ``files.txt``
     - Every file above with its size, SHA-256 and content

The netlists and parasitics are written by ``flow/write_handoff.tcl``, one
session for each corner. The extraction is sign-off's own: the kit's OpenRCX
rules (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), the via
resistance of the technology LEF (20 ohm a cut on Via1 to Via4, 4.0 on TopVia1,
2.2 on TopVia2, where the database carries ten times less from the flow's RC
settings), and the nominal capacitance times 1.12 at slow and 0.88 at fast with
the resistance unchanged. On release 1.0's databases (run 23) all four SPEF
files equal sign-off's, scaled the same way, to the sixth significant digit in
every value, and on release 1.3's top (run 28) the top's two do as well. This
has not been compared on the databases of runs 37 and 38.

The SDC files are written by ``flow/write_handoff_sdc.tcl``. It times the level
with the corner's parasitics, reads the mode's own file from ``constraints/``
command by command, and writes each command with numbers in place of the words
of the sign-off helper that the mode files source. Every port budget in a mode
file counts from the mean clock arrival at the level's registers, which the
helper gives as a reference register's clock pin. The written file puts that
pin's late arrival into each ``-max`` delay and its early arrival into each
``-min`` delay, added at inputs and taken off at outputs, and states the
mean and the reference in a comment. Clocks are propagated, and the file holds
no ``source`` and no variable. A second session reads the written file and
must find the same worst setup and hold slack at every port that is not under
case analysis, and for the whole level, as the mode file gave, within 0.3 ps.

.. list-table:: Reference clock arrivals of the top's SDC (run 37's top database, written again by run 38 with the same figures, comments of ``build/handoff/dcmp_top/dcmp_top.MODE.CORNER.sdc``, the same in every mode), ns
   :header-rows: 1

   * - Clock
     - Mean at slow
     - Reference late, early at slow
     - Mean at fast
     - Reference late, early at fast
   * - ``clk_core``
     - 5.0369
     - 5.3339, 4.7392
     - 2.1792
     - 2.3151, 2.0432
   * - ``clk_link``
     - 2.2581
     - 2.3980, 2.1182
     - 0.9298
     - 0.9928, 0.8668
   * - ``clk_reg``
     - 0.8025
     - 0.8614, 0.7453
     - 0.3443
     - 0.3715, 0.3169

The flat timing (``flow/flat_timing.sh``) times the whole block with the four
slice netlists and their parasitics in place of the slice's views. It reads the
top's hand-off SDC of each mode and corner, so the flat design is held to the
same port budgets as the top's sign-off, counted from the top's own registers.
In run 38, with run 37's top and run 38's slice, it passes in every mode and
corner. Its worst setup at slow is +0.019 ns, on the recovery path from
``u_core_reset.stage2_reg`` to ``u_input.word_write[5]_reg`` of
``g_slice[0]``, which is also the worst path into the slices, and +0.284 ns out
of them. Inside the slices ``u_input.u_beat.q[47]_reg`` has +0.072 ns. Hold
passes, with +0.015 ns at fast in the top's link FIFO, +0.114 ns into the
slices and +0.076 ns out of them.

.. list-table:: Flat timing (run 38, commit 7ac3381, ``build/flat_timing/summary.txt``), worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Hold at slow
     - Setup at fast
     - Hold at fast
   * - ``func``
     - 0.019
     - 0.098
     - 2.417
     - 0.015
   * - ``shift``
     - 0.808
     - 0.098
     - 4.933
     - 0.015
   * - ``bist``
     - 0.019
     - 0.098
     - 2.417
     - 0.015

The flow's own timing of each final database (``make flow-timing``,
``build/flow_timing.txt``) equals sign-off's within 1 ps at every level, mode
and corner in runs 28 and 30, before the repair. It has not run on the
databases of runs 37 and 38.

The hand-off fails when any file is missing or empty, when a written or copied
file is older than its level's database (the flat timing and the grid analysis
than both databases), when sign-off's ``report.json`` records another hash for
the database or the GDS, when a slice view differs from the one that the top's
sign-off recorded, or when the grid analysis lacks one of its sections. A
level's stamp (``build/handoff/stamps/LEVEL``) hashes its database with the
scripts, constraints, rules and Liberty of the hand-off, and is touched when
the database is newer. The level's files are written again when it changes.

Every timing of the block reads the kit's own cell Liberty in ``libs.ref``
(revision 0.1.4): the flow, the views, the hand-off's SDC, sign-off and the
flat timing. The flow platform installs copies of revision 0.1.3 as well,
which nothing in the build reads. Time the block with revision 0.1.4, because
the slice's views and the reference arrivals of the written SDC are made with
it.

Floorplan and keep-outs
-----------------------

The four slices are placed in R0, stacked from ``g_slice[0]`` in the north to
``g_slice[3]`` in the south, with plain channels of 37.80 um (10 rows) between
them. The top's own logic fills a strip on the west, 464.16 um wide inside the
core, and the output buffers a narrow strip on the east. The floorplan sizes
the strip from the top's cell area with its scan flops and tie cells, adds an
allowance of 32.2% for the growth to the routed design, and makes the routed
cells fill 56% of the strip's rows. In run 37 that asks for 468.96 um, and the
strip stops at 464.16 um, the most that the frozen outline leaves, 12,737 um2
of rows short (``build/dcmp_top/logs/2_floorplan.log``). The top's cells keep 2
rows (7.56 um) from every slice, 7.68 um (16 sites) on its west and east sides,
and hard placement blockages keep the channels and the north supply bus free of
cells, so the channels carry only the top's routes.

The slice's floorplan asks for a core 4,486.08 um wide at 56% and stops at the
frozen outline's 3,796.32 um, so the slice's cells and macros fill 67.3% of its
core in run 38: 964,687 um2 of cells and 600,410 um2 of macros over 2,324,715
um2 (``build/signoff/dcmp_slice/report.json``). The top's cells fill 56.5% of
its rows in run 37 (709,978 um2 of cells over 1,255,997 um2 of rows), which the
partition report counts as a miss against 56%
(``build/reports/partitions.txt``).

The core reset synchronizer (``u_core_reset``) drives the ``rst_core_n`` pin of
every slice. Its cells are held at the mean position of those four pins during
global placement, west of the slices' keep-outs, and are released for
legalization. In run 37 they stand at x = 387 to 414 um and y = 1,508 to 1,516
um after placement (``build/dcmp_top/4_place.odb``), west of the slices'
``rst_core_n`` pins at x = 472.20 um.

.. list-table:: Regions of the top (run 37, commit 05987f4, ``build/dcmp_top/3_pdn.odb``), um
   :header-rows: 1

   * - Region
     - x
     - y
   * - West strip, the top's own logic
     - 0 to 471.84
     - 0 to 2,668.68
   * - ``g_slice[0]``
     - 471.84 to 4,283.52
     - 2,003.40 to 2,630.88
   * - ``g_slice[1]``
     - 471.84 to 4,283.52
     - 1,338.12 to 1,965.60
   * - ``g_slice[2]``
     - 471.84 to 4,283.52
     - 672.84 to 1,300.32
   * - ``g_slice[3]``
     - 471.84 to 4,283.52
     - 7.56 to 635.04
   * - Plain channels
     - 471.84 to 4,283.52
     - 635.04 to 672.84, 1,300.32 to 1,338.12, 1,965.60 to 2,003.40
   * - North supply bus
     - 471.84 to 4,283.52
     - 2,630.88 to 2,668.68
   * - East strip, output buffers
     - 4,283.52 to 4,315.20
     - 0 to 2,668.68

Signals route on Metal2 to Metal5 at both levels, and Metal1 is left to the
cells' pins and rails. The top's abstract obstructs Metal1 to TopMetal1 over the whole outline
and TopMetal2 along the block's own TopMetal2 straps, widened by the layer's
spacing, so the chip can run its own TopMetal2 in the gaps between them and
nothing below. The slice's abstract obstructs Metal1 to Metal5 over its outline
and TopMetal1 along its straps, which is how the top runs its own TopMetal1
straps between the slices' pairs.

Pins and edges
--------------

The interface description lists every port. The table below gives where the
pins are placed. Every signal pin is on the outline, on Metal3 on the west and
east edges (1.44 x 0.20 um and 0.72 x 0.20 um) and on Metal2 on the south edge
(0.20 x 0.72 um).

.. list-table:: Pin placement (run 37, commit 05987f4, ``build/dcmp_top/3_pdn.odb``, centres), um
   :header-rows: 1
   :widths: 10 46 12 32

   * - Edge
     - Ports
     - Layer
     - Position
   * - West
     - ``clk_link``
     - Metal3
     - y = 1,354.08
   * - West
     - ``link_data[63:0]``, in bit order, then ``link_valid`` and
       ``rst_link_n``
     - Metal3
     - y = 1,373.40 to 2,609.88, then 2,629.62 and 2,648.94
   * - East
     - Slice s's fields of ``bf_valid``, ``bf_ready``, ``bf_sample0``,
       ``bf_sample1``, ``bf_channel`` and ``bf_depth`` (47 pins)
     - Metal3
     - y = 2,249.10 to 2,384.34 (s = 0), 1,583.82 to 1,719.06 (1),
       918.54 to 1,053.78 (2), 253.26 to 388.50 (3)
   * - South
     - ``test_scan_out[3:0]``, ``test_scan_in[3:0]``, ``reg_wdata[31:11]``
       and ``reg_rdata[31:18]`` but for bits 22, 26 and 30, interleaved
     - Metal2
     - x = 8.16 to 45.60
   * - South
     - Every other south port, interleaved: the rest of ``reg_rdata`` and
       ``reg_wdata``, ``reg_addr[7:0]``, ``reg_req``, ``reg_write``,
       ``reg_ack``, ``test_scan_in[15:4]``, ``test_scan_out[15:4]``,
       ``test_scan_en``, ``test_mode``, ``test_mbist_en``,
       ``test_mbist_done``, ``test_mbist_fail``, ``rst_core_n``,
       ``rst_reg_n``, ``clk_core`` and ``clk_reg``
     - Metal2
     - x = 398.88 to 470.88 (``clk_core`` at 398.88, ``clk_reg`` at 470.88)
   * - North
     - Five VDD and five VSS taps
     - TopMetal2
     - See Supply

The PHY abuts the west edge. The lane inputs are registered next to their pins,
and the block keeps 8.0 - 3.2 - 0.24 = 4.56 ns of the link cycle for itself, so
the PHY's clock-to-output and the wire across the abutment must fit in 3.2 ns.
The beamformer lies east. Each slice drives one field of the ``bf_*`` buses
from pins in front of that slice, and takes one ``bf_ready`` bit.

Port timing
-----------

Each budget below is the delay outside the block, counted from the mean
arrival of the port's clock at the block's registers, not from the clock pin.
Every minimum delay is 0 ns. In the hand-off SDC the budgets are resolved into
delays from the clock edge at the port (see Hand-off).

.. list-table:: Port budgets by mode, ns (``constraints/dcmp_top.MODE.sdc``)
   :header-rows: 1
   :widths: 40 14 16 14 16

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - ``bist``
   * - ``link_data[63:0]``, ``link_valid`` in
     - ``clk_link``
     - 3.2
     - 20.0
     - 3.2
   * - ``bf_valid``, ``bf_sample0``, ``bf_sample1``, ``bf_channel``,
       ``bf_depth`` out
     - ``clk_core``
     - 4.3
     - 20.0
     - 4.3
   * - ``bf_ready[3:0]`` in
     - ``clk_core``
     - 4.3
     - 20.0
     - 4.3
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - ``clk_reg``
     - 16.0
     - 20.0
     - 16.0
   * - ``test_scan_in[1:0]`` in, ``test_scan_out[1:0]`` out
     - ``clk_link``
     - 4.0
     - 20.0
     - 4.0
   * - ``test_scan_in[3]`` in, ``test_scan_out[3]`` out
     - ``clk_reg``
     - 20.0
     - 20.0
     - 20.0
   * - ``test_scan_in[2]``, ``[15:4]``, ``test_mode``, ``test_scan_en`` in,
       ``test_scan_out[2]``, ``[15:4]``, ``test_mbist_done``,
       ``test_mbist_fail`` out
     - ``clk_core``
     - 4.255
     - 20.0
     - 4.255
   * - ``test_mbist_en`` in
     - ``clk_core``
     - 4.255
     - 0, bound 8.0
     - held at 1
   * - ``rst_link_n``, ``rst_core_n``, ``rst_reg_n`` in
     - own domain
     - 0, bound 8.0
     - held at 1
     - 0, bound 8.0

A bound is a ``set_max_delay -ignore_clock_latency`` up to the first flop of
the pin's synchronizer, with hold not checked. In ``func`` and ``bist`` the
clocks run at 117.5 MHz (core), 125 MHz (link) and 25 MHz (register), and
``test_mode`` and ``test_scan_en`` are held at 0. In ``shift`` all three clocks
run at 25 MHz from the tester and ``test_mode``, ``test_scan_en`` and the
three resets are held at 1.

The block spends 3.95 ns of the core cycle from its output registers to the
``bf_*`` pins, so the beamformer has 4.3 ns for the wire and its setup.
``bf_ready`` must arrive within 4.3 ns of the clock at the block's registers.

Clocks
------

The three clocks are asynchronous to each other. Each clock port drives its
tree from the pin, so the chip sees the insertion delays below at the block's
registers. The slices' registers are clocked through the slices' own trees
behind their clock pins.

The top's trees start with a sg13g2_buf_16 at each clock pin, run on
sg13g2_buf_8 along trunks that are buffered every 200 um, and end in
sg13g2_buf_4 leaves that drive up to 8 sinks within 100 um. On ``clk_core`` the
tree builder balances the top's registers against each slice's longest internal
clock path, 2.878 ns at slow in run 37's slow timing view of the slice
(``max_clock_tree_path``).

After the tree is built, each slice's ``clk_core`` pin gets a sg13g2_buf_16 of
its own beside it (``block_clock_driver_N``), between the tree and the pin. The
slice's timing views assume an ideal clock edge at that pin and cannot see its
slew. In run 23 a shared sg13g2_buf_4 leaf 310 um away gave the pin of
``g_slice[0]`` 0.88 ns of slew at slow, and the slice's own tree then took 0.26
ns longer in flat timing than its view showed. The driver takes about 0.10 ns
at slow, so where the tree reaches a slice's clock pin more than the slice's
longest internal path plus 0.10 ns before the mean of the top's registers, a
chain of sg13g2_buf_8 ahead of the driver takes up the difference, about 0.11
ns a buffer at slow.

In run 37 the tree reached the four pins 2.706 to 2.976 ns before the mean of
the top's registers, against 2.878 ns, so no pin has a chain, and the drivers
gave the pins 0.077 to 0.085 ns of slew at slow after the tree
(``build/dcmp_top/logs/5_cts.log``). At both levels the ECO gives every
register clock pin more than 300 um from the buffer that drives it a
sg13g2_buf_4 of its own, which was 27 pins in the slice and 24 at the top in
run 37. On the routed top the clock reaches the pins of ``g_slice[0]`` to
``g_slice[3]`` at 2.039, 2.040, 1.928 and 2.037 ns at slow and at 0.869, 0.869,
0.800 and 0.836 ns at fast. The slices' registers are reached about 0.22 ns
before the top's own on average at slow (2.011 + 2.807 ns against 5.037 ns in
the tables below).

.. list-table:: Clock insertion delay and skew inside the slice, from its ``clk_core`` pin (run 38, commit 17a1c3a, ``build/dcmp_slice/reports/7_final_clocks.txt``), ns
   :header-rows: 1
   :widths: 30 12 10 10 10 10 10

   * - Sinks
     - Corner
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - Registers
     - slow
     - 6,858
     - 2.497
     - 2.807
     - 3.087
     - 0.591
   * - Registers
     - fast
     - 6,858
     - 1.134
     - 1.266
     - 1.400
     - 0.266

The four line SRAMs are clocked ahead of the registers around them, at 1.980 to
2.218 ns at slow and 0.900 to 0.985 ns at fast in the same report.

.. list-table:: Clock insertion delay and skew of the top (run 37's top database, as run 38's ``build/reports/partitions.txt`` reads it), ns
   :header-rows: 1
   :widths: 30 12 10 10 10 10 10

   * - Sinks
     - Corner
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk_core``, top registers
     - slow
     - 1,653
     - 4.557
     - 5.037
     - 5.396
     - 0.839
   * - ``clk_core``, top registers
     - fast
     - 1,653
     - 1.949
     - 2.179
     - 2.322
     - 0.373
   * - ``clk_core``, slice clock pins
     - slow
     - 4
     - 1.928
     - 2.011
     - 2.040
     - 0.112
   * - ``clk_core``, slice clock pins
     - fast
     - 4
     - 0.800
     - 0.844
     - 0.869
     - 0.069
   * - ``clk_link``
     - slow
     - 4,959
     - 1.931
     - 2.258
     - 2.429
     - 0.498
   * - ``clk_link``
     - fast
     - 4,959
     - 0.808
     - 0.930
     - 1.012
     - 0.204
   * - ``clk_reg``
     - slow
     - 48
     - 0.795
     - 0.803
     - 0.806
     - 0.011
   * - ``clk_reg``
     - fast
     - 48
     - 0.341
     - 0.344
     - 0.350
     - 0.009

Skew is the spread from the earliest to the latest register. The typical corner
is not reported.

The slice's Liberty views are written by ``write_timing_model`` from the routed
slice, which leaves the 5% derates of the slice's mode file out of the view.
The delay arcs get the derate back from the top's own, but the setup and hold
arcs are checks, which take no derate, so they carry no OCV of the slice's
internal clock and data paths. With sharp edges at the pins (run 25, release
1.0's databases of run 23 with the drivers added), the views read setup at the
slices' inputs about 0.25 ns optimistic at slow against flat timing, of which
about 0.13 ns is the missing derates, and hold out of the slices about 0.08 ns
optimistic at fast. These differences have not been measured again on the
slices of runs 37 and 38. When you time paths at a slice through its views,
add at least 0.25 ns of setup uncertainty at the slice's clock pin and 0.08 ns
of hold uncertainty at the registers that its outputs reach, as the top's flow
does, or time the block flat with the slice netlists and their parasitics
(``flow/flat_timing.sh``). The top's sign-off still reads the views as written,
and the flat timing is the check of the difference. The top's own views are
written by the same command (``make top-views``), so treat their setup and hold
arcs in the same way.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released
through a two-flop synchronizer in its domain. Each reset is defined alone, so
you may assert and release the three resets in any order. The specification's
Resets section gives the full behaviour.

.. list-table:: Reset of each domain
   :header-rows: 1
   :widths: 14 16 16 54

   * - Domain
     - Clock
     - Reset
     - Sequence and effect
   * - Link
     - ``clk_link``, 125 MHz from the PHY
     - ``rst_link_n``
     - Lock is lost and the framer hunts. The link domain leaves reset on the
       second rising edge of ``clk_link`` after the pin rises and takes its
       first word on the third. The core side finishes the frame it is
       reading and discards the rest of the FIFO. Frames that arrive during
       the reset, and within the window after it that the specification's
       Resets section gives, are dropped uncounted. The first frame after the
       reset carries the resync flag.
   * - Core
     - ``clk_core``, 117.5 MHz
     - ``rst_core_n``
     - Slices, deaggregator, registers and BIST control are reset and every
       line is invalid. ``bf_valid`` is low, and ``reg_ack`` does not rise
       until the reset ends. The domain leaves reset on the second rising edge
       of ``clk_core`` after the pin rises. Frames that arrive during the
       reset, and within the window after it that the specification's Resets
       section gives, are dropped uncounted.
   * - Register
     - ``clk_reg``, 25 MHz
     - ``rst_reg_n``
     - A request in flight is abandoned and ``reg_ack`` is low. The domain
       leaves reset on the second rising edge of ``clk_reg`` after the pin
       rises. A request that the core domain had already taken is still
       performed.

A link or core reset also clears the other domain's side of the link FIFO
through a synchronized request and acknowledge, and both sides leave the clear
together. Keep both ``clk_link`` and ``clk_core`` running whenever either of
these resets is released, because otherwise the FIFO stays in its clear and
passes no frames. The host must allow for a register access that waits out a
core reset. After a link reset or a loss of lock, the predicted segments of
each channel are suppressed until its next intact key firing.

Scan
----

Scan is full, and the chains are stitched in layout, so the placed netlist has
them and the RTL does not (its ``test_scan_out`` pins are tied low). None of
the 16 chains crosses a clock domain.

.. list-table:: Scan chains (run 38, run 37's top netlist with run 38's slice, ``tests/scan_shift``, ``build/scan_shift/dcmp_top.chains``)
   :header-rows: 1

   * - Chains
     - Ports
     - Partition
     - Clock
     - Flops
   * - 0, 1
     - ``test_scan_in[0]`` to ``test_scan_out[0]``, ``[1]`` to ``[1]``
     - Top
     - ``clk_link``
     - 2,480 and 2,479
   * - 2
     - ``test_scan_in[2]`` to ``test_scan_out[2]``
     - Top
     - ``clk_core``
     - 1,653
   * - 3
     - ``test_scan_in[3]`` to ``test_scan_out[3]``
     - Top
     - ``clk_reg``
     - 48
   * - 4, 5, 6
     - ``test_scan_in[4+i]`` to ``test_scan_out[4+i]``
     - ``g_slice[0]`` (north)
     - ``clk_core``
     - 2,286 each
   * - 7, 8, 9
     - ``test_scan_in[7+i]`` to ``test_scan_out[7+i]``
     - ``g_slice[1]``
     - ``clk_core``
     - 2,286 each
   * - 10, 11, 12
     - ``test_scan_in[10+i]`` to ``test_scan_out[10+i]``
     - ``g_slice[2]``
     - ``clk_core``
     - 2,286 each
   * - 13, 14, 15
     - ``test_scan_in[13+i]`` to ``test_scan_out[13+i]``
     - ``g_slice[3]`` (south)
     - ``clk_core``
     - 2,286 each

To shift, hold ``test_mode`` and ``test_scan_en`` at 1 and all three resets at
1, and drive all three clock ports at 25 MHz from the tester. A load takes
2,480 shifts, 99.2 us. While ``test_mode`` is 1 the reset synchronizers pass
the reset pins straight through, so a reset pin that goes low acts on its
domain at once, and the clock gates are open. Capture (``test_scan_en`` low
with ``test_mode`` high) is not one of the block's timed modes. On the final
netlists of run 38 (the top's from run 37) a pattern shifted through all 16
chains at once came out unchanged after each chain's length
(``build/scan_shift/dcmp_top.log``).

Memory BIST
-----------

Memory BIST runs March C- on all sixteen macros at once with the core clock at
its functional period. Keep ``test_mode`` and ``test_scan_en`` at 0 and the link
and register clocks at their functional periods.

1. Raise ``test_mbist_en``. It is synchronized into the core domain. The block
   finishes the frame it is sending, then drops the frames it reads and counts
   them in ``BIST_DROP``. A beat offered on ``bf_valid`` when the slices are
   flushed is withdrawn without being taken.
2. Wait for ``test_mbist_done``. The algorithm makes 10 accesses at each of 512
   addresses, one a cycle, so the run takes 5,133 core cycles from
   ``test_mbist_en`` to ``test_mbist_done``, 43.7 us at 8.51 ns (run 38,
   netlist BIST on the final netlists, ``build/netlist_bist/run.log``).
3. Read ``test_mbist_fail``, which is 1 if any macro failed. The ``BIST_FAIL``
   register has one bit for each macro, and ``STATUS`` shows BIST running,
   done and failed.
4. Lower ``test_mbist_en``. ``test_mbist_done`` and ``test_mbist_fail`` fall,
   and the block takes frames again four cycles later.

If you lower ``test_mbist_en`` before ``test_mbist_done`` rises, the run stops
and ``test_mbist_done`` never rises. Frames that were queued in a slice when
BIST began are lost, and the predicted segments of each channel are suppressed
until its next intact key firing. The fail bits stay readable until the next
BIST run or core reset. On the final netlists of run 38 (the top's from run
37) BIST passed with 2,560 writes and reads on each of the 16 macros and no
fail bit.

Supply
------

The chip's core ring lands on ten taps along the north edge. Each tap is a
TopMetal2 pin 20 um wide that runs from the die edge to its own rail of the
block's north bus. VDD is the outer rail, and the VSS taps pass through gaps in
it.

.. list-table:: Supply taps and their current (tap positions from run 37, commit 05987f4, ``build/dcmp_top/3_pdn.odb``; currents from run 38, commit 7ac3381, ``build/grid/em_dcmp_top_NET.csv`` at 1.25 times the peak workload, an estimate from typical power)
   :header-rows: 1

   * - Net
     - Tap x, um
     - Tap y, um
     - Current, mA
   * - VDD
     - 190.02 to 210.02, 1,097.22 to 1,117.22, 1,928.82 to 1,948.82,
       2,760.42 to 2,780.42, 3,667.62 to 3,687.62
     - 2,646.12 to 2,668.68
     - 26.60, 39.39, 39.47, 39.26, 39.58 (184.30 in all)
   * - VSS
     - 643.62 to 663.62, 1,475.22 to 1,495.22, 2,382.42 to 2,402.42,
       3,214.02 to 3,234.02, 4,121.22 to 4,141.22
     - 2,631.12 to 2,668.68
     - 38.01, 37.84, 37.89, 37.80, 32.76 (184.30 in all)

A tap's current is the sum over the TopMetal2 segments of the grid that leave
its pin in the grid analysis's current file. At the peak workload's own power
the currents are 0.8 times these. In run 38 the worst tap segment carries 2.08
mA/um, 18.6% of the bar of 11.2 mA/um (70% of the technology's 16 mA/um), and
the highest use of the bar in the whole block is inside the slice, where one
stack of Via1 to Via4 on VSS (10 cuts a layer) at (2143.38, 498.96) in the
slice's coordinates carries 84.5% of it (``build/grid/report.txt``). In run 37
the worst such stack carried 117.2% of the bar, which the grid ECO mended.

The block's static drop is held to 2% per rail at 1.25 times its peak power,
measured from its taps to every cell and macro. It is shared between the top
(1.0% at the workload's power) and the slice (0.6%). The drop from the chip's
pads to the taps is the chip's share and adds to it, so you must budget the
ring and pads so that the sum stays within the chip's own limit.

At the workload's own power the slice takes 0.251% on VDD and 0.191% on VSS,
and the top 0.900% and 0.529%, within their shares.

.. list-table:: Static drop at 1.25 times the peak workload, estimates from typical power (run 38, commit 7ac3381, ``build/grid/report.txt``), % of 1.2 V
   :header-rows: 1

   * - Rail
     - Slice
     - Top
     - Sum
     - Limit
   * - VDD
     - 0.314
     - 1.125
     - 1.439
     - 2.0
   * - VSS
     - 0.238
     - 0.662
     - 0.900
     - 2.0

Power
-----

The grid is sized for the heavier of two workloads, simulated on the final
netlists: the link at full rate with maximal-toggle residuals in all slices
(``maxtoggle``), and memory BIST on all sixteen macros at once (``mbist``).
Power is computed at the typical corner only, with the typical SRAM Liberty, so
every figure below is an estimate. Run 38's grid analysis simulated run 37's
top netlist with run 38's slice netlist. The repaired block draws more than
release 1.3's, whose peak workload came to 171.63 mW (run 28).

.. list-table:: Power by workload at the typical corner, estimates (run 38, commit 7ac3381, ``build/grid/power.txt`` and ``build/grid/report.txt``), mW
   :header-rows: 1

   * - Workload
     - Top's own cells
     - Each slice
     - Block
     - Block at 1.25 times
   * - ``maxtoggle``
     - 35.73
     - 16.76 to 16.80
     - 102.87
     - 128.59
   * - ``mbist`` (peak)
     - 15.52
     - 40.35
     - 176.92
     - 221.15

Sign-off computes its own power at the typical corner on each level's testbench
workload. In run 38 it gives 23.40 mW for the slice on its own testbench
(``build/signoff/dcmp_slice/report.json``), against 23.41 mW in run 37 and
21.57 mW for release 1.3's slice. On run 37's top the sign-off gave 129.48 mW
with run 37's slice views (``runs/repair_run.rst``) and 129.44 mW with run 38's
(``build/signoff/dcmp_top/report.json``). On release 1.3's block (run 28) it gave
120.46 mW, of which 86.29 mW is in the four slices' views. These
are estimates as well. The slow and fast corners have not been computed. At the
fast corner the SRAM Liberty charges 104.6 pJ a write and 87.0 pJ a read, 26 to
31% above the typical 80.0 and 68.9 pJ, so BIST draws more there.