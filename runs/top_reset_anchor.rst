Top: reset anchor, outline and hold margins
===========================================

Runs 20 to 22 and 24 look for the causes of run 18's three misses at the top (setup
-0.057 ns at sign-off, 58.6% utilization, flat timing) and try a fix for each.
All of them start from run 18's databases (commit 4d5faee, clean clone) and
run the flow's stages by hand, with the Makefile's environment, in a scratch
clone. The slice is run 18's throughout; the slice's flow is unchanged. Runs
at 8 threads repeat run 18 exactly where their inputs are the same: the tree
stage on run 18's placed top gave the same tree, cells and slack as run 18.

Diagnosis on run 18
-------------------

Setup
~~~~~

The one endpoint that sign-off misses is the reset of slice 0::

   u_core_reset.stage2_reg/CLK   5.2243   (clock, slow corner)
   u_core_reset.stage2_reg/Q     5.6511
   _20596_/X (sg13g2_mux2_1)     5.8879   test-mode bypass of the reset
   ... 12 buffers ...            8.0903
   g_slice[0].u_slice/rst_core_n 8.1094   data arrival
   library setup time           -1.8043   (the slice's view: recovery of its flops)
   slack                        -0.0567

The placer had put the core reset synchronizer beside the south pins, at
(389, 41) um, and slice 0's ``rst_core_n`` stands at (461, 2,504) um, 2,460 um
away. The path is buffered about as well as the wire allows (about 1.1 ps/um
at the slow corner); the distance is the cause. Flat timing's setup misses
(-0.223 ns) are the same path, into the flops of slice 0.

Slice 0's clock pin hangs on a leaf of the core tree (``clkbuf_leaf_2``, a
``sg13g2_buf_4`` at (314, 1,769) um) that also drives a delay buffer and a
dummy load, 247 fF in all, with 0.41 ns of slew at the pin. Its arrival moved
from 1.920 ns at the tree stage to 1.712 ns at the end, which is most of the
0.2 to 0.37 ns by which the slices' pins stand early once extracted.

Utilization
~~~~~~~~~~~

Followed forward through their chains, run 18's 2,538 hold delay cells reach
scan inputs (``SCD``) 2,310 times and ``D`` pins 552 times, and 1,812 of the
scan inputs reached belong to the link FIFO's entries: the chains, stitched by
location, run from one entry to the next, behind different clock gates, and in
the worst such path at sign-off the two entries' clocks stood 0.144 ns apart
at the fast corner. At route, run 18's
hold missed by only 0.029 ns (slow) and 0.019 ns (fast) on a few endpoints.
The ECO's margin of 0.1 ns added 1,909 hold buffers to lift every endpoint
under 0.1 ns.

The tree's 2,392 cells are mostly the H-tree's own buffers (1,536
``sg13g2_buf_8`` and 484 ``sg13g2_buf_16``, with a mean fanout of 4 and 2.8
flops each), not the 8-sink leaves (154 ``sg13g2_buf_4``). The tree builder
builds each of the 116 gated clock nets as an H-tree of its own: for
``u_reg_port.hold_clock``, 20 sinks in 108 x 30 um, it created 30 buffers, 5 on
every path.

Flat timing's hold misses
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing read the top's own SDC, whose ``at_mean_arrival`` takes the mean
over every ``clk_core`` register of the flat design, the slices' included. That
mean stands earlier than the top's own, so the port budgets moved: hold from
``test_mbist_en`` into ``u_mbist_sync.stage1_reg`` read -0.161 ns at fast,
where sign-off of the top reads +0.100 ns. The shift-mode miss (-0.020 ns,
``test_scan_in[2]``) is the same effect.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What
     - Result
   * - 20 c0
     - Tree stage on run 18's placed top, unchanged
     - Equal to run 18: 456 hold buffers, ``5_cts`` WNS -1.207 ns (before the
       routed repair), ``clk_core`` spread 0.984 ns
   * - 20 c1
     - The same with ``-balance_levels``
     - Equal to c0 in every figure
   * - 20 c2
     - The same with ``-no_insertion_delay``
     - The registers' mean latency fell to 2.32 ns and the slices' pins stood
       only 0.36 to 0.61 ns before it against the view's 2.74 ns, with 1,363
       hold buffers and a spread of 1.36 ns. Not kept
   * - 20 W
     - A window step in the ECO on run 18's routed top: a ``sg13g2_buf_8``
       beside a slice's clock pin where its worst path in has less setup
       slack than its worst path out by more than one step
     - Windows read in the ECO session (into, out of, slow): slice 0 -0.068 /
       +0.206 ns, slice 1 +0.127 / +0.631, slice 2 +0.121 / +1.567, slice 3
       +0.088 / +1.804
   * - 20 A
     - Run 18's floorplan, the reset synchronizer anchored (below), to
       routing; then the ECO with the window step
     - The synchronizer placed at (375, 1,504) um. Route: WNS +0.007 ns at
       repair, 0 violations. The window step put one buffer at slice 0 and
       four at slices 2 and 3. Once rerouted slice 0's clock pin came to
       2.29 ns (1.71 ns in run 18) and its worst path out read -0.072 ns:
       the buffer and the leaf net that it unloads moved the pin far more
       than the session's estimate. The window step was dropped
   * - 20 D
     - The strip at the frozen outline, the anchor and the ECO's hold margin
       at 0.05 ns, from the floorplan; the ECO with the window step was
       stopped
     - Floorplan: ``outline: strip of 474.72 um capped at 464.16 um by the
       outline's width of 4315.20 um``. Route: WNS +0.052 ns at repair
   * - 21 A2
     - Run 20 A's routed top, the ECO without the window step (hold margin
       0.1 ns)
     - 2,063 hold buffers. After the ECO's reroute: setup -0.103 ns, hold
       -0.007 ns at fast. Not kept
   * - 21 D2
     - Run 20 D's routed top, the ECO without the window step (hold margin
       0.05 ns)
     - 60 hold buffers. After the ECO's reroute: setup +0.024 ns, hold
       -0.111 ns at fast (``u_fifo.read_select[12]_reg/SCD``); 23 clock pins
       over 0.18 ns of slew at slow, five of them left for want of hold room
   * - 22 D3
     - Run 21 D2's ECO database, the clock-fix stage with every pin over the
       slew limit buffered and hold repaired once more to 0.05 ns
     - 23 clock pins buffered and 270 hold buffers added, then one more
       reroute with 2 antenna rounds. Final: setup +0.041 ns, hold +0.059 ns
       at slow and +0.024 ns at fast in func, bist and shift (the flow's
       per-mode timing, which equals sign-off's); the fixed clock pins at
       0.050 ns of slew or less. The top's own cells fill 55.4% of its rows
       (695,650 um2 over 1,255,997 um2)

Run 24 came after the closing run had started: the top from the floorplan,
by hand at 7 threads, with the settings of commit df04184 but an allowance of
0.315, which gives a strip of 458.40 um and a die of 4,309.44 um. Its routed
top filled 56.9% of its rows (705,861 over 1,240,712 um2, with 1,666 hold
delay cells against run 22's 1,049), and setup missed by 0.16 ns at slow on
``test_scan_in[1]`` into slice 0. It was not carried further.

The window step is not in the flow. The anchor, the outline strip and the
hold margins are (commit df04184), and the closing run is run 23
(``release_run.rst``).

The top's own cells
~~~~~~~~~~~~~~~~~~~

.. list-table:: Routed cells of the top (count, um2)
   :header-rows: 1

   * - Kind
     - Run 18
     - Run 22
   * - Flops
     - 6,578, 418,119
     - 6,578, 418,127
   * - Clock tree buffers and inverters
     - 2,392, 69,502
     - 2,401, 69,606
   * - Logic
     - 9,492, 97,798
     - 9,492, 97,858
   * - Buffers
     - 5,883, 67,989
     - 5,943, 68,746
   * - Tie cells
     - 1,065, 7,729
     - 1,080, 7,838
   * - Hold delay cells
     - 2,538, 41,445
     - 1,049, 17,130
   * - Inverters
     - 1,851, 10,235
     - 1,863, 10,326
   * - Antenna diodes
     - 1,068, 5,813
     - 1,106, 6,020
   * - All, over the top's rows
     - 718,631 over 1,226,701, 58.6%
     - 695,650 over 1,255,997, 55.4%

The hold margins gave back 24,315 um2. The top grew by 31.5% from the scan
netlist (695,650 over 528,883 um2), where the floorplan allowed run 18's
35.9%, so the strip stopped at the outline and the top came out 0.6 points
under 56%. An allowance of 0.315 gives a strip of 458.40 um and about 56.1% at
run 22's cell area. That floorplan was not run.

The anchor
~~~~~~~~~~

``placement_anchors`` in the top's settings names ``u_core_reset.*`` and the
slices' ``rst_core_n``. The global placement stage holds the named cells at the
mean of the slices' pins, west of their keep-outs, while it places the rest,
and then releases them for legalization. The placer's own regions could not
serve: with a region of 100 um square it counted every fixed cell of the die
into the region's area and stopped::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Flat timing on the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/flat_timing.sh`` on run 18's final netlists and parasitics with the
top's hand-off SDC of each mode and corner (commit 81fbfba):

::

   func  slow  WNS  -0.223  ...  |  WHS   0.053  ...  FAIL
   shift slow  WNS   1.576  ...  |  WHS   0.053  ...  pass
   bist  slow  WNS  -0.223  ...  |  WHS   0.053  ...  FAIL
   func  fast  WNS   2.309  ...  |  WHS   0.019  ...  pass
   shift fast  WNS   5.272  ...  |  WHS   0.019  ...  pass
   bist  fast  WNS   2.309  ...  |  WHS   0.019  ...  pass

Hold at fast went from -0.161 ns (func) and -0.020 ns (shift, bist) to
+0.019 ns. Setup still misses on the reset path of slice 0, which the anchor
removes. With an empty SDC folder the script (commit df04184) stops before
timing with ``flat: FAIL missing input .../dcmp_top.func.slow.sdc`` and the
same for the other five files.
