Top on the frozen outline, with the ECO stage
=============================================

This is the first run of the top on the outline fixed at RTL freeze (commits
e6140a5 to 9faca6e, RTL of commit 75b1b21, 8 threads), on the slice of
``runs/slice_freeze_outline.rst``. The die is 4,315.20 x 2,668.68 um (1.62:1),
with the four slices stacked in the east and a west strip of 464.16 um for the
top's own cells.

Its stages 2_floorplan to 6_route read slice views written before the slice's
ECO stage was run again with the fix of commit 773e5e2 (database written ahead
of extraction); 6_eco and later read the new views. The run is therefore not
one ``make signoff`` from a clean checkout: ``make`` on the same commit would
build the top again from its floorplan.

.. list-table:: Stages (slow corner unless named, ``func``)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Note
   * - Tree and repair
     - -1.427
     -
     - 199 delay buffers in the tree; the link FIFO's gate enable (a
       ``sg13g2_nor4_1``) drives a long wire
   * - Global route
     - -2.969
     -
     -
   * - Repair on the global routes
     - +0.108
     - +0.187 / +0.050
     -
   * - Detailed route, extracted (capacitance x1.12 / x0.88)
     - -0.361
     - fast -0.070
     - detailed routing 2,394 s
   * - ECO (148 cells), extracted again
     - -0.238
     -
     - every signal net routed again
   * - Final (nominal extraction at both corners)
     - +0.124
     - +0.165 / +0.025
     - 86,339 cells with fill

The top's own cells cover 736,503 um2, 58.6% of the 1,255,997 um2 of rows
outside the slices (``build/reports/partitions.txt`` of this run).

Sign-off of the top (``signoff run`` without ``drc`` and ``lvs``, whose run
time at this die size was not spent here) passed 27 checks and failed on::

   fail setup: -0.0277 ns at slow in func and bist, u_deaggregator.entry[128]_reg to read_left[1]_reg/D, 1 endpoint
   fail slew: 136 pins at slow; worst block_diode_48/A 3.436 ns (at most 2.507)
   fail capacitance: 46 pins at slow; worst wire15713/X 534 fF (at most 300)

Hold passed (+0.046 ns) and power read 121.75 mW in the maximal-toggle
workload.

Diagnosis
---------

The flow's timing file held ``test_mode``, ``test_scan_en`` and
``test_mbist_en`` by case analysis, so their nets had no slew in any stage
after the clock tree. The tree stage buffers them once on placement
estimates; no later repair saw them again. In shift mode ``test_mbist_en``
switches, and sign-off then read its routed tree, with the antenna diodes at
the slices' pins, over the slew and capacitance limits.

The flow's final timing reads nominal extraction, 0.15 ns more optimistic than
sign-off's slow corner on this path.

Fix (the next top run)
----------------------

- The top's flow reads ``constraints/dcmp_top.flow.sdc``: the functional file
  with the three test pins free (their paths false, since only shift times
  them), so that every repair sees their nets.
- The same file adds 0.1 ns of setup uncertainty to ``clk_core`` and
  ``clk_link`` for the flow alone.
- The top's own TopMetal1 straps are 10 um wide in place of the slices' 4 um,
  for the grid analysis's top share (1.253% against 1.0% at BIST power, on the
  databases of runs 6 and 7).
