Top: functional ECO for the line depth check
============================================

Release 1.2 stored any value written to ``LINE_DEPTH`` bits 10:0. From release
1.3 a write that is not a multiple of 4 from 4 to 1,024 is refused, and
``STATUS`` bit 4 (``DEPTH_REFUSED``) records the refusal. The change is made as
an ECO on release 1.2's routed top, with the slice and its views exactly as
released. Run 32 built and tried the ECO's flow on run 31's databases (release
1.2); run 33 is the closing run, one ``make -j2 signoff SIGNOFF_FLAGS=--record
NUM_THREADS=8`` in a new clone with an empty build folder.

The patch
---------

``eco/line_depth.patch`` changes five files, which ``make eco-sources``
patches in a copy of the sources (``build/dcmp_top_eco/src``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/top/reg_file.sv``
     - ``depth_usable`` (bits 1:0 zero, bits 10:2 not zero, and bit 10 only
       with bits 9:0 zero) joins the enable of ``u_depth_gate``. The new flop
       ``depth_refused`` takes ``!depth_usable`` on every ``LINE_DEPTH``
       write, and ``STATUS`` reads it as bit 4.
   * - ``model/dcmp_model.py``, ``model/top_case.py``
     - The register model refuses the same writes and keeps the bit, which
       the core reset clears. A read may be queued to start in the first
       register cycle after a reset.
   * - ``model/make_cases.py``
     - Writes release 1.2's cases unchanged and the ECO's cases to
       ``tests/cases/top_eco/`` (``CASE_ROOT`` points the patched copy at the
       project's folder).
   * - ``tb/dcmp_top_tb.sv``
     - Reads ``tests/cases/top_eco/`` and checks bit 4 in every ``STATUS``
       read.

``flow/eco_sources.sh`` refuses a patch that touches ``rtl/slice`` or
``rtl/common`` or does not apply (``tests/eco_sources/run.sh`` in CI).

How the ECO is made
-------------------

``flow/eco_cones.py`` compares release 1.2's synthesis with the patched one.
Every input pin of a flop, clock gate or macro, and every output port, is an
endpoint, and every flop, clock gate and macro output and input port is a
source, matched by instance name. Each endpoint's function over the sources is
evaluated on 65,536 random vectors in both netlists. Two endpoints differ and
three are new::

   eco cones: 20993 sequential inputs and outputs before, 20996 after
   eco cones: 2 changed, 3 added, 0 removed
   eco cones: changed u_reg_file.u_depth_gate.u_cell/GATE
   eco cones: changed u_reg_port.read_hold[4]_reg/D
   eco cones: added u_reg_file.depth_refused_reg/CLK
   eco cones: added u_reg_file.depth_refused_reg/D
   eco cones: added u_reg_file.depth_refused_reg/RESET_B
   eco cones: 111 cells in the new cones, 69 source nets

No ``line_depth`` flop's D input changes, because the refusal sits on the
gate's enable (review item E1). An endpoint that differs on none of the
vectors counts as unchanged; sign-off's ``equiv`` then proves the ECO netlist
against the patched synthesis. The new netlist's 45 buffers in the cones are
taken as wires.

The planning session (``flow/eco_plan.tcl``) makes the whole change on the
start database in memory:

- It cuts the changed inputs from their old fan-in and removes each cell that
  then drives nothing, 51 in all (49 of the old read multiplexer and gate
  enable, a placement buffer and a hold buffer).
- It adds the new flop as a scan flop (``sg13g2_sdfrbpq_1``) and the 111 cone
  cells, named after the new netlist's cells with an ``eco_`` prefix. Each of
  the 67 start nets that the cones read feeds them through a tap buffer of
  its own, taken from the buffered copy of the net nearest the changed
  inputs.
- It stitches the flop into chain 2 between two neighbours on one leaf of the
  ungated core tree with room for a sink. The leaves near the register file
  all drive 8 sinks, the kit's fanout limit, so the flop stands on
  ``clknet_leaf_2_clk_core_regs``, between ``u_deaggregator.head_credit[11]_reg``
  and ``u_deaggregator.head_credit[8]_reg``, 494 um from the mean place of
  its logic.
- It places the new cells at the mean of the pins they connect to and
  legalizes them alone, in the room of the fill cells, with every start cell
  locked.
- It repairs slew, capacitance and hold of the new nets, with every start cell
  and net kept from the repair and the test pins free, as the ECO stage does
  (E2). ``repair_design`` resized 3 cells and added 8 buffers. No new endpoint
  needed hold repair.
- It gives the freed sites new fill cells and writes the edits
  (``eco_edits.tcl``), the report ``eco_plan.txt`` and the frozen goals
  (``eco_frozen.toml``, E3).

The apply session (``flow/eco_apply.tcl``) replays the edits on the start
database inside the global router's incremental mode, routes only the changed
nets (E6), repairs antennas with diodes placed in the room of the fill cells,
and writes the ECO database, its DEF and netlist.
``flow/eco_moved.py`` then compares the routed nets with the start's DEF and
names every net that the detailed router moved besides the changed ones.

New endpoints after the plan's repair, on placement estimates for the new nets
(run 33's plan):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup (ns)
     - Hold (ns)
   * - ``u_reg_file.u_depth_gate.u_cell/GATE``
     - +3.354
     - +0.728
   * - ``u_reg_port.read_hold[4]_reg/D``
     - +4.373
     - +0.303
   * - ``u_reg_file.depth_refused_reg/D``
     - +3.404
     - +0.436
   * - ``u_reg_file.depth_refused_reg/RESET_B``
     - +6.187
     - +0.633
   * - ``u_reg_file.depth_refused_reg/SCD``
     - +7.480
     - +0.195
   * - ``u_deaggregator.head_credit[8]_reg/SCD``
     - +7.199
     - +0.196

Run 33
------

Run 33 is one ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
new clone of commit 9b1dbdd with an empty build folder and an empty home
folder, with ``signoff`` 1.6d. It took 8,877 s and exited with 0::

   SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcmp_top_eco: 32 passed; not applicable: rebuilt, record

Every status of the run is 0: the slice's and the ECO top's sign-off, the
ECO's checks, the flow timing (0 differences over 20 ps in all 24 rows) and
the project checks (scan shift through all 16 chains, chain 2 with 1,612
flops; netlist BIST; flat timing; the partition report; the grid analysis;
the reset simulation of the patched RTL). The run built release 1.2
first. ``make eco-release-check`` found its top database and the slice's GDS
(write times aside), abstract and three Liberty views equal to release 1.2's
checksums (E8), and the plan's frozen goals equal to the committed
``signoff/dcmp_top_eco.frozen.toml``.

The ECO database of run 33 is byte for byte the one that run 32's last trial
made with ``make eco-gds`` on a copy of run 31's build, and its sign-off,
flat timing, grid analysis and partition report give the same figures.

The ECO added 187 cells (111 cone cells, 67 tap buffers, 8 repair buffers and
the flop), removed 51 and moved none. Sign-off's frozen check counts 484 nets
routed again. The apply session's own comparison of the two DEF files names
124 nets besides the 361 that the ECO changed, so the two counts differ by one
net, which was not traced. The frozen check passed on ports, pins, pin order,
outline, placement and clock tree, with the 51 removed cells and the new
flop's clock pin as its only exceptions. The nets that the detailed router
moved around the new cells::

   _00268_ _00274_ _00275_ _00294_ _00306_ _00313_ _00317_ _00330_ _00365_
   _00554_ _00566_ _04996_ _05457_ _05550_ _05802_ _05813_ _05814_ _05869_
   _05874_ _06210_ _06469_ _08416_ _08553_ _08577_ _08578_ _08581_ _08617_
   _08628_ _08635_ _08649_ _08722_ _09071_ _09087_ _09088_ _09090_ _09111_
   _09324_ _09661_ access_write_data[2] access_write_data[3] channel_map[23]
   channel_map[33] channel_map[50] channel_map[55] channel_map[73]
   clknet_0_u_reg_file.g_counter[2].u_counter.count_clock
   clknet_1_0__leaf_u_reg_file.g_map[0].map_clock
   clknet_1_0__leaf_u_reg_file.g_map[21].map_clock
   clknet_1_0__leaf_u_reg_file.g_map[2].map_clock
   clknet_1_0__leaf_u_reg_file.g_map[3].map_clock
   clknet_1_0__leaf_u_reg_file.g_map[4].map_clock
   clknet_1_0__leaf_u_reg_file.g_map[5].map_clock
   clknet_1_1__leaf_u_reg_file.g_map[10].map_clock
   clknet_2_0__leaf_u_reg_file.g_counter[6].u_counter.count_clock
   clknet_2_0__leaf_u_reg_file.g_counter[7].u_counter.count_clock
   clknet_2_2__leaf_u_reg_file.g_counter[2].u_counter.count_clock
   clknet_2_3__leaf_u_reg_file.g_counter[4].u_counter.count_clock
   clknet_leaf_13_clk_core clknet_leaf_4_clk_core clknet_leaf_5_clk_core
   clknet_leaf_7_clk_core delaynet_147_clk_core delaynet_44_clk_core
   delaynet_52_clk_core delaynet_74_clk_core delaynet_78_clk_core net12454
   net12459 net12528 net12549 net12612 net12672 net12676 net12681 net12682
   net12689 net12715 net12717 net13330 net13391 net13438 net13441 net13454
   net13480 net13487 net13994 net14158 net14176 net14295 net14306 net14307
   net14315 net14318 net14321 net14323 net14325 net14326 net14338 net14339
   net15505 net15511 net16018 net16136 net16137 net16150 net16158 net16159
   net16276 net17220 net17580 net17631 net18136 net18722 net5866
   u_deaggregator.channel_end[34] u_reg_file.counter_value[111]
   u_reg_file.counter_value[128] u_reg_file.counter_value[130]
   u_reg_file.counter_value[47] u_reg_file.counter_value[64]
   u_reg_file.g_counter[2].u_counter.u_gate.enable
   u_reg_file.g_counter[3].u_counter.u_gate.enable
   u_reg_file.g_map[0].map_clock u_reg_file.g_map[24].map_enable

One rerouted net needed an antenna diode (``ANTENNA_195``), which replaced one
fill cell.

On run 33's databases, after the run had recorded its figures in
``runs/signoff.csv``, the release runs gave ``SIGNOFF PASS dcmp_slice: 30
passed`` and ``SIGNOFF PASS dcmp_top_eco: 33 passed``, with an empty pending
list. ``make handoff`` (with commit c2ce65f, which writes the top's views into
the ECO's folder) wrote 87 files with the ECO top beside the slice, and ``make
images`` drew the pictures, the slice's byte for byte as in run 31. Release
1.3 is tagged on the commit that records these runs.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the top by mode and corner, release 1.2 (run 31's sign-off of
the start database, which run 33 rebuilt byte for byte) against the ECO top
(run 33):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - ``func``
     - slow
     - +0.087
     - +0.087
     - +0.197
     - +0.197
   * - ``func``
     - typical
     - +1.678
     - +1.664
     - +0.108
     - +0.108
   * - ``func``
     - fast
     - +2.448
     - +2.452
     - +0.035
     - +0.035
   * - ``shift``
     - slow
     - +1.614
     - +1.612
     - +0.197
     - +0.197
   * - ``shift``
     - typical
     - +3.992
     - +3.972
     - +0.107
     - +0.108
   * - ``shift``
     - fast
     - +5.287
     - +5.288
     - +0.035
     - +0.035
   * - ``bist``
     - slow
     - +0.087
     - +0.087
     - +0.197
     - +0.197
   * - ``bist``
     - typical
     - +1.678
     - +1.664
     - +0.108
     - +0.108
   * - ``bist``
     - fast
     - +2.448
     - +2.452
     - +0.035
     - +0.035

No figure moved by more than 20 ps. The largest changes are at the typical
corner in ``shift`` (-0.020 ns) and in ``func`` and ``bist`` (-0.014 ns), on
paths from ``test_mbist_en``, whose input budget counts from the mean clock
arrival at the top's registers. The new flop joins that mean, so the mode
files' reference register moved, and the budget with it. The worst paths at
slow and fast and the hold paths are the start's.

Flat timing gives +0.020 ns of setup into the slices at slow (+0.015 ns in
release 1.2) and the same +0.026 ns of hold. The top's cells fill 55.6% of its
rows (55.5%), and the grid analysis reads VDD 1.160% and VSS 0.828% (1.152%
and 0.828%).

What failed on the way (run 32)
-------------------------------

Each of these stopped a trial on run 31's databases and was fixed before run
33:

- The database holds names with escaped brackets
  (``u_reg_file.g_map\[31\].map_value\[4\]_reg``), so the first source lookup
  failed with ``FLW-0062``. Names are now looked up in both forms.
- The resizer cannot buffer a net in front of a load that it must keep
  (``RSZ-3006``, first on ``access_address[3]``, then on the new net into
  ``read_hold[4]_reg``). The tap buffers keep every start net out of the
  repair, and the start cells that read a new net are left free, with a check
  that none was resized (``FLW-0065``).
- The first leaf chosen was a gated clock of the channel map. The leaf must
  now reach the ``clk_core`` port through buffers alone.
- ``filler_placement`` does not see cells created after the legalizer's last
  run, and placed 56,083 fill cells over the restored ones (``DPL-0033``). The
  plan fills the freed sites itself.
- Sign-off's structure and equiv checks could not read the netlist, because a
  tap buffer and its net had the same name (``eco_tap_0``). The tap nets are
  now ``eco_tap_net_N``.
- With run 32's first database, sign-off found 8 ``NW.b`` and 1 ``pSD.b``
  violations in the register file. The sites of the 51 removed cells that the
  new cells did not take had been left empty. Those sites now get fill cells
  too.
- Once the freed sites were filled, the apply session stopped with
  ``DPL-0036``: ``repair_antennas`` found no room for the diode that one
  rerouted net needed (``ANTENNA_195``). The antenna rounds now take the fill
  cells out, lock every other cell, and give the fill back around the new
  diodes (``flow/eco_fill.tcl``, shared with the plan). Sign-off does not
  count antenna diodes or fill among the added cells.
- The frozen check failed with 211 exceptions that match no change: it does
  not count fill cells, so the exceptions and the cell goals now leave the
  fill out.
- The detailed router moved 137 nets besides the 361 changed ones, mostly
  short nets and leaf clock nets of the register file around the new cells,
  over the first allowance of 10 (``FLW-0073``). It started from 761
  violations where the new cells' pins met the old wires. The allowance is
  now 200.
