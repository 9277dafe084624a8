Integration notes
=================

The link decompressor (``dcmp_top``) goes into the chip as one hard block of
4,315.20 x 2,668.68 um, long west to east, the outline fixed at RTL freeze.
The block contains four instances of the hardened slice (``dcmp_slice``), each
with four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. The lanes from the PHY
enter on the west edge, the four sample streams leave toward the beamformer on
the east edge, and the register port and test pins sit on the south edge. The
supply taps are on the north edge.

State of the build
------------------

The flow takes both levels from the RTL to GDS: synthesis, floorplan with the
scan swap, power grid, placement with scan stitching, clock tree with timing
repair, global routing with repair, detailed routing with antenna repair, an
ECO stage that repairs on the extracted routes and routes again, a clock pin
slew stage, fill and the GDS. The slice's abstract and per-corner Liberty are
written from the routed slice, and the top is built against them. The
sign-off verdicts, the figures and what stays open are in the README and in
``signoff/pending``; each run is recorded in ``runs/``.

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
       ``-final``, ``-gds``)
     - The slice up to that stage
   * - ``slice-views``
     - Abstract LEF and slow, typical and fast Liberty of the routed slice
   * - ``top-synth`` to ``top-gds``, by stage as for the slice
     - The top up to that stage (from the floorplan on, the slice's views
       first)
   * - ``top-views``
     - Abstract LEF and slow, typical and fast Liberty of the routed top
   * - ``images``
     - Pictures of both levels after placement and after routing, in
       ``build/LEVEL/reports/``
   * - ``signoff``
     - Every level from the checkout to GDS, ``signoff run`` on the slice and
       then the top, and the project's own checks; fails if any of them fails
   * - ``project-checks``
     - ``scan-shift``, ``netlist-bist``, ``flat-timing``,
       ``partition-report``, ``grid-analysis`` and ``ci-reset-x`` on the final
       databases
   * - ``handoff``
     - ``build/handoff/``: GDS, abstracts, Liberty per corner, netlists,
       parasitics per corner and constraints of both levels, sign-off's timing
       reports per mode and corner, and the grid analysis (after ``signoff``)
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
   * - ``clean``
     - Removes both levels' build folders

``NUM_THREADS`` (default 8) sets the threads of every tool and
``SIGNOFF_CORES`` (default 8) those of the sign-off runs. When other jobs run on
the machine, set both lower, for example ``make all NUM_THREADS=4``. The thread
count is one of the inputs of every OpenROAD stage, so a change of it runs those
stages again.

Views
-----

Timing views are written one corner to a session, because with several corners
loaded the fast view gets the slow clock-to-output. They are written without a
driving cell on the inputs, so the chip's drivers and loads apply, and from the
routed level's extraction with its capacitance scaled as sign-off takes each
corner (1.12 at slow, 0.88 at fast). The corners are ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The SRAM's fast Liberty is
characterized at -55 C and stands in at the fast corner. ``make handoff``
collects every view below in ``build/handoff/LEVEL/``.

Note that two revisions of the kit's cell Liberty are installed. The flow and
the views are built with the kit's own files in ``libs.ref`` (revision 0.1.4),
while sign-off and the project's flat timing read the flow platform's copies
(revision 0.1.3). On the slice's worst path of run 15 the two differ by
0.27 ns at slow, revision 0.1.4 being the slower. The slice's views, and so the
top's sign-off, carry revision 0.1.4 inside the slices.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - View
     - Level
     - Source
   * - GDS
     - both
     - ``build/LEVEL/7_final.gds``, which the sign-off configurations read
   * - LEF abstract
     - both
     - ``build/LEVEL/views/LEVEL.lef``
   * - Liberty, per corner
     - both
     - ``build/LEVEL/views/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Final netlist, with and without supply pins
     - both
     - ``build/signoff/LEVEL/layout/final.v`` and ``final.pg.v``, written by
       the sign-off run
   * - SPEF, per corner
     - both
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``, written by the sign-off
       run
   * - SDC, per mode
     - both
     - ``constraints/LEVEL.MODE.sdc`` for ``func``, ``shift`` and ``bist``
   * - Timing reports, per mode and corner
     - both
     - ``build/signoff/LEVEL/timing/MODE/CORNER/*.rpt``
   * - Grid analysis
     - both
     - ``build/grid/report.txt`` (``make grid-analysis``)

The top's Liberty leaves out the paths inside the slices, whose own views it
reads. A sign-off run empties its folder first, so run ``make handoff`` before
you run it again.

The slice's abstract obstructs Metal1 to Metal5 over its whole outline and
TopMetal1 only along its own supply straps, so a parent can run TopMetal1 in the
gaps between them. A sign-off run empties its folder first, so copy the netlist
and SPEF before you run it again.

Pins and edges
--------------

The interface description lists every port. The table below gives where they
are placed and the budgets that the chip must meet outside the block. Each
budget counts from the mean arrival of the clock at the block's port registers,
not from the clock pin, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 40 26 24

   * - Edge
     - Ports
     - Placement
     - Outside budget
   * - West
     - ``clk_link``, ``rst_link_n``, ``link_data[63:0]``, ``link_valid``
     - Metal3, in bit order over the north half (y = 1,308 to 2,559 um)
     - 3.2 ns input on ``clk_link``
   * - East
     - ``bf_valid[3:0]``, ``bf_sample0[63:0]``, ``bf_sample1[63:0]``,
       ``bf_channel[11:0]``, ``bf_depth[39:0]``
     - Metal3, field s directly east of slice s's output pins
     - 4.3 ns output on ``clk_core``
   * - East
     - ``bf_ready[3:0]``
     - Metal3, bit s with field s
     - 4.3 ns input on ``clk_core``
   * - South
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``
     - Metal2, under the west strip (x = 8 to 426 um)
     - 16 ns in and out on ``clk_reg``
   * - South
     - ``clk_core``, ``rst_core_n``
     - Metal2, under the west strip
     -
   * - South
     - ``test_mode``, ``test_scan_en``, ``test_scan_in[15:0]``,
       ``test_scan_out[15:0]``, ``test_mbist_en``, ``test_mbist_done``,
       ``test_mbist_fail``
     - Metal2, under the west strip
     - 50% of the shift period
   * - North
     - Five VDD and five VSS taps
     - TopMetal2, see Supply
     -

The PHY abuts the west edge. The lane inputs are registered next to their pins,
and the block keeps 8.0 - 3.2 - 0.24 = 4.56 ns of the link cycle for itself, so
the PHY's clock-to-output and the wire across the abutment must fit in 3.2 ns.
The beamformer lies east. Each slice drives one field of the ``bf_*`` buses
from pins in front of that slice, and takes one ``bf_ready`` bit. The block
spends 3.95 ns of the core cycle from its output registers to the pins, so the
beamformer has 4.3 ns for the wire and its setup. ``bf_ready`` must arrive
within 4.3 ns of the clock at the block's registers.

Supply
------

The chip's core ring lands on ten taps along the north edge. Each tap is a
TopMetal2 pin 20 um wide that runs from the die edge to its own rail of the
block's north bus. VDD is the outer rail, and the VSS taps pass through gaps in
it.

.. list-table:: Tap centres (x from the die's west edge)
   :header-rows: 1

   * - Net
     - Centres
   * - VDD
     - 230.02, 1,061.62, 1,893.22, 2,724.82, 3,556.42 um
   * - VSS
     - 608.02, 1,439.62, 2,271.22, 3,102.82, 3,934.42 um

The grid is sized for the heavier of two workloads, which is estimated to be
memory BIST at about 170 mW. At 1.25 times that power each tap carries about
35 mA, and at the workload's power about 28 mA. These figures are estimates
until the grid analysis of the two sizing runs gives the peak workload and its
power. The grid's connectivity is checked at both levels, and the drop and
current density have not been computed yet.

The block's static drop is held to 2% per rail at 1.25 times its peak power,
measured from its taps to every cell and macro. It is shared between the top
(1.0% at the workload's power) and the slice (0.6%). The drop from the chip's
pads to the taps is the chip's share and adds to it, so you must budget the
ring and pads so that the sum stays within the chip's own limit. The analysis
runs at the typical corner. At the fast corner the SRAM Liberty charges 104.6 pJ
a write and 87.0 pJ a read, 26 to 31% above the typical 80.0 and 68.9 pJ, so
BIST draws more there.

Clocks and resets
-----------------

The three clocks are asynchronous to each other, and each domain has an
active-low reset, asserted asynchronously and released through a two-flop
synchronizer in its domain.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Domain
     - Clock
     - Reset
     - Reset alone
   * - Link
     - ``clk_link``, 125 MHz from the PHY
     - ``rst_link_n``
     - Lock is lost and the framer hunts. The core side finishes the frame it
       is reading and discards the rest of the FIFO. The first frame after
       the reset marks every channel broken.
   * - Core
     - ``clk_core``, 117.5 MHz
     - ``rst_core_n``
     - Slices, deaggregator, registers and BIST control are reset and every
       line is invalid. ``bf_valid`` is low. Frames that arrive during the
       reset and for a few link cycles after it are dropped uncounted, and
       register requests wait.
   * - Register
     - ``clk_reg``, 25 MHz
     - ``rst_reg_n``
     - A request in flight is abandoned and ``reg_ack`` is low.

The specification's Resets section gives the full behaviour. Each reset is
defined alone, so you may assert and release the three resets in any order. A
domain leaves reset on the second edge of its clock after its pin rises. A link
or core reset also clears the other domain's side of the link FIFO through a
synchronized request and acknowledge, and both sides leave the clear together.
Keep both ``clk_link`` and ``clk_core`` running whenever either of these resets
is released, because otherwise the FIFO stays in its clear and passes no
frames. While ``rst_core_n`` is low, ``reg_ack`` does not rise, so the host
must allow for a register access that waits out a core reset. The
specification's Register port section gives the timing of an access. After a
link reset or a loss of lock, the predicted segments of each channel are
suppressed until its next intact key firing.

Scan
----

Scan is full, and the chains are stitched in layout, so the placed netlist has
them and the RTL does not (its ``test_scan_out`` pins are tied low). There are
16 chains, each from ``test_scan_in[i]`` to ``test_scan_out[i]``, and none
crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition and clock
     - Flops
   * - 0, 1
     - Top, ``clk_link``
     - 2,461 and 2,460
   * - 2
     - Top, ``clk_core``
     - 1,611
   * - 3
     - Top, ``clk_reg``
     - 46
   * - 4+3s to 6+3s
     - Slice s (4 to 6 in slice 0, up to 13 to 15 in slice 3), ``clk_core``
     - 1,690, 1,689 and 1,689

To shift, hold ``test_mode`` and ``test_scan_en`` at 1 and all three resets at
1, and drive all three clock ports at 25 MHz from the tester. A load takes
2,461 shifts, 98.4 us. Inputs and outputs of the chains have half the shift
period as their budget. While ``test_mode`` is 1 the reset synchronizers pass
the reset pins straight through, so a reset pin that goes low acts on its
domain at once, and the clock gates are open. Capture (``test_scan_en`` low
with ``test_mode`` high) is not one of the block's timed modes. The scan shift
simulation through every chain has not been run yet.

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
   addresses, one a cycle, which take 5,120 x 8.51 ns = 43.6 us. The first
   access follows the start of BIST in the slices by four cycles, and
   ``test_mbist_done`` rises six cycles after the last read.
3. Read ``test_mbist_fail``, which is 1 if any macro failed. The ``BIST_FAIL``
   register has one bit for each macro, and ``STATUS`` shows BIST running,
   done and failed.
4. Lower ``test_mbist_en``. ``test_mbist_done`` and ``test_mbist_fail`` fall,
   and the block takes frames again four cycles later.

If you lower ``test_mbist_en`` before ``test_mbist_done`` rises, the run stops
and ``test_mbist_done`` never rises. Frames that were queued in a slice when
BIST began are lost, and the predicted segments of each channel are suppressed
until its next intact key firing. The fail bits stay readable until the next
BIST run or core reset. Memory BIST on the final netlist of the whole design has
not been run yet.
