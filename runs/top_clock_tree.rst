Top clock tree and tie cells
============================

Run 16's top filled 61.5% of its own rows against 56%. Its clock tree took
110,441 um2 (14% of the top's cells) and its tie cells 42,980 um2. Run 17
tried five tree settings on run 16's placed top, then took the chosen one and
the shared tie cells from a new floorplan to global routing repair (the
probe). Each tree was built by the flow's own ``5_cts.tcl`` at 4 or 8
threads, and its timing is the stage report's, with placement parasitics and
0.1 ns of extra setup uncertainty at the top.

The tree of run 16
------------------

``flow/tree_report.tcl`` walks each clock from its port through buffers,
inverters and clock gates. On run 16's routed top::

   clk_core  sinks  1626  buffers   845      33753 um2  buffer levels to a sink 5 to 38
             sg13g2_buf_16 721, sg13g2_buf_4 1, sg13g2_buf_8 4, sg13g2_inv_1 103, ...
   clk_link  sinks  4921  buffers  1861      75775 um2  buffer levels to a sink 7 to 11
             sg13g2_buf_16 1640, sg13g2_buf_8 6, sg13g2_inv_1 201, ...
   clk_reg   sinks    46  buffers    25        974 um2  buffer levels to a sink 4 to 7

The tree builder used sg13g2_buf_16 at every level ("Sink buffer is
sg13g2_buf_16", "Characterization buffer is sg13g2_buf_16"), for roots, trunks
and leaves alike. Most of ``clk_link``'s buffers sit behind the 32 clock gates
of the link FIFO. The 130 to 150 registers of one FIFO entry are spread over
350 x 1,480 um of the west strip, because placement groups the FIFO by bit, so
each entry's gated net gets an H-tree of about 44 buffers. On ``clk_core``,
chains of up to 31 delay buffers hold the top's registers and clock gates
level with the slices, whose timing view gives a longest internal clock path
of 2.74 ns at the slow corner. One chain of 31 serves all plain registers, and
the others stand on the branches to the clock gates.

Tree settings tried
-------------------

Every variant kept the clusters of 8 sinks and the 200 um trunk spacing. The
top's own cell area includes the tree, the hold buffers of the stage and
everything placed before it.

.. list-table:: Clock tree stage of the top on run 16's placement (5_cts)
   :header-rows: 1

   * - Tree
     - Root, trunk, leaf buffers
     - Cluster diameter
     - Tree area (um2)
     - Top's cells (um2)
     - Hold buffers
     - WNS (ns)
     - Worst clock pin slew, typical (ns)
   * - Run 16
     - 16, 16, 16
     - 60 um
     - 110,441
     - 734,125
     - 733
     - -0.698
     - 0.414
   * - a
     - 16, 8, 4
     - 60 um
     - 72,319
     - 691,903
     - 484
     - -0.921
     -
   * - b
     - 8, 4, 4
     - 60 um
     - 43,808
     - 664,912
     - 578
     - -1.374
     -
   * - c
     - 16, 8, 4
     - 100 um
     - 71,847
     - 691,314
     - 477
     - -0.950
     - 0.156
   * - d
     - 8, 4, 4
     - 100 um
     - 43,334
     - 664,274
     - 568
     - -1.403
     - 0.196

.. list-table:: Insertion delay and spread of the registers' latency, slow / fast (ns)
   :header-rows: 1

   * - Tree
     - ``clk_core``
     - ``clk_link``
     - ``clk_reg``
   * - Run 16
     - 4.373 / 2.089, spread 0.384 / 0.334
     - 1.658 / 0.818, spread 0.313 / 0.198
     - 0.777 / 0.340, spread 0.007 / 0.003
   * - c
     - 4.742 / 2.221, spread 0.495 / 0.338
     - 1.754 / 0.825, spread 0.322 / 0.140
     - 0.777 / 0.340, spread 0.007 / 0.003
   * - d
     - 4.910 / 2.229, spread 0.542 / 0.351
     - 2.013 / 0.900, spread 0.442 / 0.207
     - 0.687 / 0.296, spread 0.034 / 0.014

The worst setup path of every variant is the enable of a link FIFO clock gate
(``u_fifo.g_entry[N].u_gate.u_cell/GATE``). The gate's clock pin stands at the
root of its gated tree while the enable starts at a leaf register, so every
level added under the gate comes off the enable's budget: -0.70 ns in run 16,
-0.92 ns with 8-fold trunks and -1.37 ns with 4-fold trunks. The tree with
4-fold trunks also put 45 register clock pins over 120 ps of slew at the
typical corner on placement estimates, against sign-off's 150 ps limit. The
wider clusters changed little, because the FIFO entries' trees are set by the
spread of their registers, not by the leaf clusters.

Tree c (16-fold roots, 8-fold trunks, 4-fold leaves, clusters of up to 100 um)
was taken. It removes 38,594 um2 of tree on run 16's placement and 256 hold
buffers, and keeps the clock gate enables within 0.25 ns of run 16's.

The slices' clock pins
----------------------

The tree builder balances the core registers to the slices' longest internal
path (2.74 ns at slow). On the probe its result left the registers' mean
latency 2.76 to 2.97 ns after the four slices' clock pins, and at global
routing the port path from ``bf_ready[3]`` into slice 3, which holds no logic
but an input buffer, read -0.222 ns. The tree stage now measures, for each
slice, the gap between the registers' mean latency and the slice's clock pin
at slow, and puts a chain of sg13g2_buf_8 beside the pin for the part over
the view's 2.74 ns::

   clock tree: g_slice\[0\].u_slice/clk_core 2.758 ns before the registers' mean against 2.737 ns, 0 buffers added
   clock tree: g_slice\[1\].u_slice/clk_core 2.873 ns before the registers' mean against 2.737 ns, 1 buffers added
   clock tree: g_slice\[2\].u_slice/clk_core 2.792 ns before the registers' mean against 2.737 ns, 0 buffers added
   clock tree: g_slice\[3\].u_slice/clk_core 2.970 ns before the registers' mean against 2.737 ns, 2 buffers added

Tie cells
---------

Every flop of the kit has a reset pin, so each of the 5,907 flops without a
reset had a tie cell of its own on ``RESET_B``. The detailed placement stage
now lets the pins in each square of the level's side share the first tie
cell of their kind there, up to the kit's fanout limit of 8. On run 16's
global placement::

   ties: 3851 tie cells removed, pins share one in each 20 um square up to 8
   ties: 4861 tie cells removed, pins share one in each 40 um square up to 8

Squares of 40 um were taken. A shared net spans at most 80 um, under 20 fF,
and carries a constant. The slice keeps a tie cell a pin, because its outline
is frozen at 56.2% with them.

The probe
---------

The probe took tree a and the shared tie cells through a new floorplan,
placement, the tree and global routing repair, on run 16's slice views. The
floorplan now counts a tie cell for each group of 8 tied pins, adds the rows
lost to the keep-outs west and east of the slices to the region (run 16's
floorplan sized 1,294,855 um2 and got 1,255,997 um2 of rows), and takes the
growth allowance of 31%::

   outline: top cells 428024 um2, scan and ties 100859 um2, 31% allowance, at 56% 1275159 um2, strip 456.96 um, core 4292.64 x 2653.56 um, die 4308.00 x 2668.68 um (1.61:1)
   ties: 4856 tie cells removed, pins share one in each 40 um square up to 8

.. list-table:: Top's own cell area by stage (um2)
   :header-rows: 1

   * - Stage
     - Run 16
     - Probe
   * - Detailed placement
     - 601,473
     - 566,373
   * - Clock tree
     - 734,125
     - 655,798
   * - Global routing repair
     - 764,167
     - 681,560
   * - Routed
     - 772,093
     -

With run 16's growth of 7,926 um2 from global routing repair to the routed
design, the probe's cells would come to about 689,500 um2, 30.4% over the
floorplan's 528,883 um2, and fill 55.7% of its 1,237,210 um2 of rows. The
allowance was set to 30% from this. The closing run gives the measured figure.
