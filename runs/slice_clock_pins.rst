Top: slice clock pins and the views' setup at slice inputs
==========================================================

Run 23 left one flat timing miss, -0.025 ns at slow out of slice 0, where
sign-off of the top read +0.256 ns on the same path through the slice's
timing view, and the top's utilization at 55.3% of its rows. Run 25 finds the
cause of the first on run 23's databases. Runs 26 to 28 each are
``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` in a new clone with
an empty build folder, with the top's strip at 461.28 um (allowance 0.322,
commit c993301) and the fix below. Runs 26 and 27 ran side by side.

Diagnosis on run 23
-------------------

The top's tree builder clustered the clock pins of slices 0 and 1 under one
``sg13g2_buf_4`` leaf at (428, 1,760) um, 310 um south of slice 0's pin and
356 um north of slice 1's, with a delay buffer on the same net, 520 fF in
all. Sign-off's report of the path
shows the edge that slice 0 gets::

   clkbuf_leaf_2_clk_core/X (sg13g2_buf_4)   520.01 fF  slew 0.8320  2.0020
   g_slice[0].u_slice/clk_core (dcmp_slice)             slew 0.8799  2.1653
   g_slice[0].u_slice/ctl_suppressed (dcmp_slice)       3.9610       6.1263

The slice's views are written with no driver on the clock port, so every arc
assumes an ideal edge there, and the view's arcs have no input slew index.
In flat timing the slice's own tree starts from the 0.88 ns edge, and
``u_line_state.suppressed_reg`` was clocked 0.26 ns later than the view
shows. The same slew makes the capture inside a slice later, which hid a
second error in the other direction.

Run 25: drivers added by hand
-----------------------------

Run 25 puts a ``sg13g2_buf_16`` between each slice's clock pin and its leaf
net, in run 23's top netlist and SPEF (the new nets without parasitics), with
no other change, and times that netlist flat and through the views (OpenSTA,
the hand-off SDC of run 23, 1.12 times the extracted capacitance at slow and
0.88 at fast). The tree stage with the drivers, run on run 23's placed top,
gives 0.074 ns of slew at the pins at slow and 0.031 ns at fast.

.. list-table::
   :header-rows: 1

   * - Path (func mode)
     - Views, run 23
     - Flat, run 23
     - Views, drivers
     - Flat, drivers
   * - ``suppressed_reg`` of slice 0 to ``g_counter[7]``, setup at slow
     - +0.256
     - -0.025
     - -0.077
     - -0.018
   * - ``test_scan_in[4]`` into slice 0, setup at slow
     - +0.034
     - +0.062
     - +0.087
     - -0.164
   * - Slice 3 to ``u_reg_port.read_hold[12]_reg``, hold at fast
     - +0.08
     -
     - +0.10
     - +0.024

Figures in ns. The top's own registers on the two leaf nets moved with the
drivers too (less load on the leaves), and nothing was repaired, so the
slacks of run 25 are not the design's. The differences between views and flat
timing on one netlist are what decides. With sharp edges the views are 0.06
ns pessimistic out of a slice at slow, 0.25 ns optimistic at a slice's inputs
at slow, and 0.08 ns optimistic for hold out of a slice at fast.

Part of the error at the inputs comes from the views themselves. Timed alone
with the view's constraints, the slice gives ``test_scan_in[0]`` to
``u_input.g_word[11].u_entry.q[26]_reg`` a data delay of 0.700 ns and a
capture clock of 1.922 ns with the 5% derates, and 0.667 and 2.023 ns
without. The view's setup arc at that slew is -0.995 ns, which is 0.667 +
0.361 - 2.023: ``write_timing_model`` leaves the derates out. Delay arcs get
them back from the top's own derate (3.773 ns times 1.05 is the 3.961 ns
above, and the slice alone reads 3.963 ns), but setup and hold arcs are
checks, which take no derate, so each setup check at a slice's input is
about 5% of the slice's internal clock and data paths optimistic (0.134 ns
here). The rest, 0.12 ns, is the flat netlist's wire and slew at the input.

Fix
---

- ``flow/5_cts.tcl``: after the tree, each hardened block's clock pin gets a
  ``sg13g2_buf_16`` of its own beside it, behind any delay chain that the
  block's latency asks for (``block_clock_driver`` in the top's settings).
- ``constraints/dcmp_top.flow.sdc`` (the flow's SDC, which sign-off does not
  read): 0.25 ns more setup uncertainty at the slices' clock pins, which only
  checks inside the slices see, and 0.08 ns more hold uncertainty at the 69
  register clock pins in the fanout of the slices' outputs (run 27 only).

Sign-off still reads the views as written. Flat timing is the check of both
differences.

Runs 26 and 27
--------------

Run 26 (commit 62e040e) has the drivers and the setup uncertainty at the
slices' pins. Run 27 (commit 344c29a) adds the hold uncertainty at the
registers that the slices reach. The slice is the same as run 23's in both,
to the last cell (same stage lines, same views).

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 23
     - Run 26
     - Run 27
   * - Flow's last stage line, setup / hold at fast (ns)
     - +0.034 / +0.023
     - -0.136 / -0.038
     - +0.128 / +0.022
   * - Sign-off setup at slow (ns)
     - +0.034
     - +0.042
     - -0.118
   * - Sign-off hold at fast (ns)
     - +0.023
     - -0.038
     - +0.022
   * - Flat setup at slow, into / out of the slices (ns)
     - +0.062 / -0.025
     - -0.041 / +0.293
     - +0.229 / -0.159
   * - Flat hold at fast, into / out of the slices (ns)
     - +0.103 / +0.095
     - +0.264 / +0.027
     - +0.173 / +0.098
   * - Utilization of the top's rows
     - 55.3%
     - 55.3%
     - 55.7%
   * - Verdict
     - top ``slack`` failed on stale pending rows only
     - ``SIGNOFF FAIL dcmp_top``: slack
     - ``SIGNOFF FAIL dcmp_top``: slack

Both runs' DRC, LVS, antenna, grid, scan shift, netlist BIST and reset
simulation passed, and the die is 4,312.32 x 2,668.68 um (11,508,202 um2).

Run 26's hold miss is inside the top, ``u_deaggregator.lookup_end[0]_reg`` to
``u_deaggregator.word_credit[13]_reg`` at fast. The ECO's reroute left one
endpoint at -0.293 ns, the clock-fix stage added 56 hold buffers, and its own
reroute left -0.038 ns. That is the reroute drift that the README lists as a
weakness, not the new constraints.

Run 27's setup miss is the path of run 23's flat miss, read through the view.
The flow read it at +0.128 ns because of an error in the new constraints. A
pin's own clock uncertainty takes the place of the clock's, so with only
``-hold`` set at the 69 registers the flow timed their setup with no
uncertainty at all, 0.256 ns less than sign-off. The same holds for the hold
of the slices' inputs in runs 26 and 27, which the flow timed with no hold
uncertainty (flat hold into the slices stayed over 0.17 ns). Run 27 still
shows the fix working in the other directions: flat setup into the slices
+0.229 ns, and out of the slices flat timing (-0.159 ns) and the view
(-0.118 ns) agree within 0.04 ns. Commit 89e0066 sets setup and hold at each
pin, and run 28 is the closing run with it.

Run 28
------

Run 28 (commit 89e0066) took 7,155 s. It ended with exit status 2::

   SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   partitions: pass
   SIGNOFF FAIL dcmp_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, record
   GRID PASS
   flat: FAIL

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 23
     - Run 28
   * - Sign-off setup at slow (ns)
     - +0.034
     - -0.040
   * - Sign-off hold at fast (ns)
     - +0.023
     - +0.035
   * - Flat setup at slow, into / out of the slices (ns)
     - +0.062 / -0.025
     - +0.015 / +0.031
   * - Flat hold at fast, into / out of the slices (ns)
     - +0.103 / +0.095
     - +0.218 / +0.039
   * - Slew at the slices' clock pins at slow (ns)
     - 0.88 at slice 0 (sign-off)
     - 0.066 to 0.074 (tree stage, placement estimates)
   * - Utilization of the top's rows
     - 55.3% (694,222 um2)
     - 55.5% (693,239 um2), met
   * - Die
     - 4,315.20 x 2,668.68 um
     - 4,312.32 x 2,668.68 um

Across the slices' boundary flat timing now passes in every mode and corner,
and the top's utilization meets 56% to a whole percent. The slice signs off
as in run 23. Scan shift, netlist BIST, the reset simulation and the grid
analysis pass.

The top misses setup by 0.040 ns at slow (func and bist) on one path inside
the top, ``u_framer.write_word[10]_reg`` to the enable of the link FIFO's
clock gate ``u_fifo.g_entry[25].u_gate.u_cell``, and flat timing reads the
same figure on it. The ECO's repair stopped at -0.026 ns on a port path into
slice 3 (``bf_ready[3]``, in the flow's terms with the 0.25 ns at the slice
pins), its reroute moved hold to -0.216 ns at one endpoint, and the
clock-fix stage's hold repair (40 buffers) and reroute left the FIFO path at
-0.040 ns. This is the reroute drift listed in the README. It was not
repaired in this session: the next step is a setup repair of that path on
run 28's routed database as a scripted ECO stage.

Not run on run 28: ``make handoff``, the ``--release`` run of the top (it
cannot pass with the setup miss) and ``make images``. The ``--release`` run of
the slice on run 28's databases passed (30 checks).
