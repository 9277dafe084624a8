Closing run on cell Liberty 0.1.4
=================================

Run 18 is ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` in a new
clone of commit 4d5faee with an empty build folder. It took 102 minutes
(6,139 s) on 15 cores and ended with exit status 2, because the top's sign-off
and two project checks failed. It is the first clean run
with sign-off, flat timing and the flow on the kit's cell Liberty 0.1.4, the
top's tree of 16-fold roots, 8-fold trunks and 4-fold leaves, shared tie
cells at the top, the slices hung on the tree by their own latency, and the
ECO margins and clock pin buffering of run 17 (``cell_liberty.rst``,
``top_clock_tree.rst``). The slice closes and gives ``SIGNOFF PASS``, also with
``--release``. The top misses setup at sign-off on one endpoint, its
utilization and flat timing.

Results
-------

::

   SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL dcmp_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, record
   partitions: FAIL utilization dcmp_top 58.6% against 56%

The slice's routed database is exactly that of run 17's last ECO variant
(setup +0.104 ns, hold +0.026 ns). ``signoff run signoff/dcmp_slice.toml
--release`` on it gave ``SIGNOFF PASS dcmp_slice: 30 passed``.

The top's stages read::

   clock tree: g_slice\[0\].u_slice/clk_core 2.752 ns before the registers' mean against 2.740 ns, 0 buffers added
   clock tree: g_slice\[1\].u_slice/clk_core 2.866 ns before the registers' mean against 2.740 ns, 1 buffers added
   clock tree: g_slice\[2\].u_slice/clk_core 2.782 ns before the registers' mean against 2.740 ns, 0 buffers added
   clock tree: g_slice\[3\].u_slice/clk_core 2.966 ns before the registers' mean against 2.740 ns, 2 buffers added

   eco: 24 register clock pins over 300 um from their driver buffered
   eco: setup -0.231 ns, hold -0.029 ns, 245 slew and capacitance violations
   eco: 2192 cells added or changed, 27665 nets to route again
   6_eco              WNS  -0.057 ns  TNS    -0.057 ns  ... hold WNS slow   0.208 fast   0.026 ns
   clock fix: 0 register clock pins over 0.18 ns at slow

Sign-off's one setup miss is the reset of slice 0::

   fail setup/func/slow_1p08V_125C: -0.056676 ns (at least 0), u_core_reset.stage2_reg/Q to g_slice[0].u_slice/rst_core_n; 1 of 13923 endpoints miss, by 0.05668 ns in all

Top utilization
---------------

.. list-table:: The top's own cells, routed (um2)
   :header-rows: 1

   * - Kind
     - Run 16
     - Run 18
   * - Flops
     - 6,578, 418,103
     - 6,578, 418,119
   * - Clock tree buffers and inverters
     - 2,371, 107,474
     - 2,392, 69,502
   * - Logic
     - 9,492, 97,822
     - 9,492, 97,798
   * - Buffers
     - 5,849, 67,576
     - 5,883, 67,989
   * - Tie cells
     - 5,922, 42,980
     - 1,065, 7,729
   * - Hold delay cells
     - 1,305, 21,310
     - 2,538, 41,445
   * - Inverters
     - 1,892, 10,683
     - 1,851, 10,235
   * - Antenna diodes
     - 1,129, 6,145
     - 1,068, 5,813
   * - All, over the top's rows
     - 772,093 over 1,255,997, 61.5%
     - 718,631 over 1,226,701, 58.6%

The tree gave back 37,972 um2 and the tie cells 35,251 um2, as run 17
foresaw. The hold delay cells took 20,135 um2 of it again. The top's ECO
repaired hold to 0.1 ns (``eco_hold_margin``), against 0.05 ns before, and
inserted 1,909 hold buffers where run 16's inserted few. Without them the
top would have come to about 56.9%. The allowance of 30% had been set from
the probe, whose ECO was not run.

The tree per clock, routed, from ``flow/tree_report.tcl`` and the partition
report (slow / fast):

.. list-table::
   :header-rows: 1

   * - Clock
     - Run 16: buffers, area, latency mean, spread (ns)
     - Run 18: buffers, area, latency mean, spread (ns)
   * - ``clk_core``
     - 845, 33,753 um2, 4.288 / 1.939, 0.648 / 0.300
     - 847, 30,297 um2, 4.826 / 2.085, 1.074 / 0.530
   * - ``clk_link``
     - 1,861, 75,775 um2, 1.708 / 0.779, 0.355 / 0.177
     - 1,839, 40,474 um2, 1.896 / 0.768, 0.307 / 0.127
   * - ``clk_reg``
     - 25, 974 um2, 0.792 / 0.348, 0.020 / 0.007
     - 25, 974 um2, 0.782 / 0.338, 0.026 / 0.012

``clk_link`` and ``clk_reg`` came out as designed. ``clk_core`` kept its delay
chains of 16-fold buffers (574 of them), because the tree builder takes its
delay buffers from the root buffer, and its registers' latency spread doubled:
the registers behind the deaggregator's clock gates stand about 1 ns later
than its ``send_data`` registers. That spread, and the slices' clock pins 0.2 to
0.37 ns earlier than the registers' mean once extracted (3.11, 2.95, 2.99 and
3.00 ns against the view's 2.74 ns), set the port budgets into the slices that
the flat timing and sign-off miss.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass, 3 chains in the slice and 16 at the top
   * - Memory BIST on the final netlists
     - pass
   * - Reset simulation
     - pass, 30 checks
   * - Grid analysis
     - pass, peak BIST 171.44 mW (estimate, typical SRAM Liberty). At 1.25
       times that, VDD 1.468% (slice 0.260, top 1.208) and VSS 0.799%. Worst
       current density Via1 to Via4 of the slice at 94.8% of 70% of the limit
   * - Flat timing
     - fail, func and bist setup -0.223 ns into the slices at slow, func hold
       -0.258 ns at slow and -0.161 ns at fast (``test_mbist_en`` into
       ``u_mbist_sync.stage1_reg/D``), shift and bist hold -0.020 ns at fast
   * - Partition report
     - fail, top 58.6% against 56% (slice 56.3%, met)

The slice's Via1 to Via4 stacks read 94.8% of their bar against run 16's
97.1%, with the same 4 um straps, mostly because this run's peak power is
lower (171.44 mW against 174.54 mW). No change to the grid was kept
(``cell_liberty.rst``).

Flow timing against sign-off
----------------------------

``make flow-timing`` timed each final database in one session a mode and
corner, on the flow's extraction scaled as sign-off scales its own, and set
the figures beside sign-off's worst items (``build/flow_timing.txt``). Every
figure of both levels agrees to the picosecond::

   dcmp_slice  func   slow   setup     0.104     0.104  -0.000
   dcmp_slice  func   fast   hold      0.026     0.026  -0.000
   dcmp_top    func   slow   setup    -0.057    -0.057  -0.000
   dcmp_top    func   fast   hold      0.026     0.026  -0.000
   dcmp_top    shift  fast   hold      0.026     0.026  +0.000
   0 differences over 20 ps

.. list-table:: Flow against sign-off, worst slack (ns), slow setup and fast hold
   :header-rows: 1

   * - Level, mode
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - Slice, func
     - +0.104
     - +0.104
     - +0.026
     - +0.026
   * - Slice, shift
     - +13.761
     - +13.761
     - +0.026
     - +0.026
   * - Slice, bist
     - +0.104
     - +0.104
     - +0.026
     - +0.026
   * - Top, func
     - -0.057
     - -0.057
     - +0.026
     - +0.026
   * - Top, shift
     - +1.576
     - +1.576
     - +0.026
     - +0.026
   * - Top, bist
     - -0.057
     - -0.057
     - +0.026
     - +0.026

The final stage's own report, which loads both corners in one session, read
-0.194 ns of setup and -0.021 ns of hold at the top, so the per-mode sessions
and not that report are the flow's figures to compare. The slow corner's hold
and the fast corner's setup are in ``build/flow_timing.txt`` and agree too.

Release runs
------------

``signoff run signoff/dcmp_slice.toml --release`` on run 18's slice gave
``SIGNOFF PASS dcmp_slice: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. The same on the top gave ``SIGNOFF FAIL dcmp_top (not signed off): 31
passed; failed: slack``, on the setup miss above and nothing else (the run's
clone held no pending rows).

A repair of setup and hold in the clock fix stage on run 18's routed top
(run 19) stopped twice with a segmentation fault inside ``repair_timing``
in that stage's session, and was dropped. It is not in the flow.

What failed and what comes next
-------------------------------

- The top's hold margin of 0.1 ns in the ECO cost 20,135 um2. A margin that
  follows the reroute's drift only where it acts (the fast corner's worst
  paths), or a routed ECO that leaves untouched nets in place, would keep the
  area of run 17's probe.
- The delay chains of ``clk_core`` must be built of smaller buffers, or the
  top's registers hung behind one shared delay stage, to bring the spread
  back under 0.4 ns.
- The slices' balance is set at the tree stage on placement estimates. It has
  to be set again on the extracted wires, inside the window that each slice's
  input and output port paths leave.
