Runs
====

Each row is one run of the flow or of a unit alone. Timing is at the slow
corner (1.08 V, 125 C) with estimated parasitics, 5% OCV and 3% setup
uncertainty, in functional mode, unless the record says otherwise. Hold,
overflow and DRC stay empty until the clock tree and routing exist. Utilization
is the placed standard-cell and macro area over the partition's core area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 2c6274a
     - ``rice_unpacker``
     - placed alone
     - +0.202
     - 0
     -
     -
     -
     - 89,247 um2, 4,054 cells
     - ``unpacker_alone.rst``
   * - 2
     - ffb853d
     - ``dcmp_slice``
     - synthesis
     -
     -
     -
     -
     -
     - 30,063 cells, 5,068 flops
     - ``first_synthesis.rst``
   * - 3
     - ffb853d
     - ``dcmp_top``
     - synthesis
     -
     -
     -
     -
     -
     - 18,803 cells, 6,578 flops
     - ``first_synthesis.rst``
   * - 4
     - ffb853d
     - ``dcmp_slice``
     - detailed placement
     - -0.279
     - -0.282
     -
     -
     -
     - 54.9%, 37,440 cells
     - ``slice_placement.rst``
   * - 5
     - ffb853d
     - ``dcmp_top``
     - detailed placement
     - +0.183
     - 0
     -
     -
     -
     - 53.6%, 26,166 cells
     - ``top_placement.rst``
   * - 6
     - ddc6fb4
     - ``dcmp_slice``
     - GDS, sign-off timing and layout
     - -0.858
     - -26.89
     - +0.004
     - 0
     - 0
     - 2,233,000 um2 die, 699,380 um2 cells
     - ``slice_route.rst``
   * - 7
     - ddc6fb4
     - ``dcmp_top``
     - GDS (flow's own figures)
     - -3.535
     - -15.23
     - -0.260
     - 0
     - 0
     - 31,816 cells
     - ``top_route.rst``
   * - 8
     - 9faca6e
     - ``dcmp_slice``
     - GDS, ECO and sign-off (frozen outline)
     - +0.128
     - 0
     - +0.056
     - 0
     - 0
     - 56.2%, 41,985 cells
     - ``slice_freeze_outline.rst``
   * - 9
     - 9faca6e
     - ``dcmp_top``
     - GDS, ECO and sign-off without DRC and LVS
     - -0.028
     - -0.03
     - +0.046
     - 0
     - 0
     - 58.6%, 86,339 cells with fill
     - ``top_freeze_outline.rst``
   * - 10
     - 5db0c93
     - ``dcmp_slice``
     - GDS and sign-off (``SIGNOFF PASS``)
     - +0.202
     - 0
     - +0.062
     - 0
     - 0
     - 56.2%, 41,991 cells
     - ``top_bus_buffers.rst``
   * - 11
     - 59eefdc
     - ``dcmp_top``
     - GDS and sign-off (slack and electrical fail)
     - -0.713
     - -3.98
     - +0.062
     - 0
     - 0
     - 32,966 cells
     - ``top_bus_buffers.rst``
   * - 12
     - 290dc40
     - ``dcmp_slice``
     - GDS, sign-off stopped (clock slew fails)
     -
     -
     -
     - 0
     -
     - 41,987 cells
     - ``top_bus_buffers.rst``
   * - 13
     - 290dc40
     - ``dcmp_top``
     - ECO stopped (``GRT-0703``)
     - -0.104 (flow, extracted)
     - -0.20
     - -0.048 (flow)
     - 0
     -
     - 34,466 cells
     - ``top_bus_buffers.rst``
   * - 14
     - 68df227
     - ``dcmp_top``
     - GDS, sign-off of slack, electrical and clocks (clock slew fails)
     - +0.092
     - 0
     - +0.027
     - 0
     -
     - 34,473 cells
     - ``final_run.rst``
   * - 15
     - 5193125
     - both
     - GDS, sign-off of both levels, project checks (slice ``SIGNOFF PASS``;
       top fails one antenna net)
     - slice +0.202, top +0.152
     - 0
     - slice +0.062, top +0.031
     - 0
     - 0
     - slice 56.2%, top 61.5% of its rows
     - ``final_run.rst``
   * - 16
     - dc9f1ae
     - both
     - One ``make signoff`` from a clean checkout: GDS, sign-off of both
       levels (both ``SIGNOFF PASS``), project checks (partition report
       fails on the top's utilization)
     - slice +0.202, top +0.152
     - 0
     - slice +0.062, top +0.031
     - 0
     - 0
     - slice 56.2%, top 61.5% of its rows
     - ``clean_signoff.rst``
   * - 17
     - 26eb386, 5fcf814, 4d5faee
     - both
     - Experiments for the closure: run 16's slice timed at cell Liberty
       0.1.4 (setup -0.065 ns), six slice ECO variants, five top tree
       variants on run 16's placement and a probe of the top to global
       routing repair
     - slice +0.104 (last ECO variant, sign-off timing), top -0.222 (probe at
       global routing, 0.1 ns extra uncertainty)
     -
     - slice +0.026, top +0.051
     - 0
     -
     - top 681,560 um2 at global routing repair (probe)
     - ``cell_liberty.rst``, ``top_clock_tree.rst``
   * - 18
     - 4d5faee
     - both
     - One ``make signoff`` from a clean checkout on cell Liberty 0.1.4:
       slice ``SIGNOFF PASS`` (also with ``--release``), top fails setup on
       one endpoint; flat timing and the partition report fail
     - slice +0.104, top -0.057
     - top -0.057
     - slice +0.026, top +0.026
     - 0
     - 0
     - slice 56.3%, top 58.6% of its rows
     - ``closing_signoff.rst``
   * - 19
     - 4d5faee with a repair in the clock fix stage
     - ``dcmp_top``
     - Repair of setup and hold on run 18's routed top: ``repair_timing``
       stopped with a segmentation fault twice
     -
     -
     -
     -
     -
     -
     - ``closing_signoff.rst``
   * - 20
     - 4d5faee with the changes of df04184 and a window step
     - ``dcmp_top``
     - Tree variants on run 18's placement; run 18's floorplan with the
       reset synchronizer anchored, and the frozen outline's strip with the
       anchor and a hold margin of 0.05 ns, both to routing; a window step at
       the slices' clock pins in the ECO, dropped
     - +0.007 and +0.052 (global routing repair); -0.072 with the window step
     -
     -
     - 0
     - 0
     -
     - ``top_reset_anchor.rst``
   * - 21
     - df04184 without the clock fix's hold repair
     - ``dcmp_top``
     - The ECO without the window step on both routed tops of run 20, hold
       margin 0.1 and 0.05 ns
     - -0.103 (0.1 ns), +0.024 (0.05 ns)
     - -0.113, 0
     - -0.007, -0.111
     -
     -
     -
     - ``top_reset_anchor.rst``
   * - 22
     - df04184
     - ``dcmp_top``
     - Clock fix with every slow clock pin buffered and hold repaired once
       more, on run 21's ECO at 0.05 ns, to the final database
     - +0.041
     - 0
     - +0.024
     - 0
     - 0
     - 55.4% of its rows
     - ``top_reset_anchor.rst``
   * - 23
     - df04184
     - both
     - One ``make signoff`` from a clean checkout: slice ``SIGNOFF PASS``, top
       meets every timing check and fails only on two stale pending rows;
       flat timing and the partition report fail
     - slice +0.104, top +0.034
     - 0
     - slice +0.026, top +0.023
     - 0
     - 0
     - slice 56.3%, top 55.3% of its rows
     - ``release_run.rst``
   * - 24
     - df04184 with an allowance of 0.315
     - ``dcmp_top``
     - The top from the floorplan by hand with a narrower strip (458.40 um)
     - -0.16 (one corner, at the end)
     -
     - +0.016
     - 0
     -
     - 56.9% of its rows
     - ``top_reset_anchor.rst``
   * - 25
     - 21ff371 (run 23's databases)
     - ``dcmp_top``
     - A ``sg13g2_buf_16`` put by hand before each slice's clock pin in run
       23's netlist and SPEF, timed flat and through the views, no repair
     - flat -0.164 into the slices, -0.018 out (views +0.087, -0.077)
     -
     - flat +0.024 out of the slices at fast (views +0.10)
     -
     -
     -
     - ``slice_clock_pins.rst``
   * - 26
     - 62e040e
     - both
     - One ``make signoff`` from a clean checkout, strip 461.28 um, drivers
       at the slices' clock pins: slice ``SIGNOFF PASS``, top fails hold;
       flat timing and the partition report fail
     - slice +0.104, top +0.042
     - 0
     - slice +0.026, top -0.038
     - 0
     - 0
     - slice 56.3%, top 55.3% of its rows
     - ``slice_clock_pins.rst``
   * - 27
     - 344c29a
     - both
     - As run 26 with hold uncertainty at the registers that the slices
       reach: slice ``SIGNOFF PASS``, top fails setup; flat timing fails,
       the partition report passes
     - slice +0.104, top -0.118
     -
     - slice +0.026, top +0.022
     - 0
     - 0
     - slice 56.3%, top 55.7% of its rows
     - ``slice_clock_pins.rst``
   * - 28
     - 89e0066
     - both
     - One ``make signoff`` from a clean checkout with setup and hold
       uncertainty set together at each pin: slice ``SIGNOFF PASS``, top
       fails setup on one path inside the top; flat timing fails on the same
       path and passes across the slices' boundary; the partition report
       passes
     - slice +0.104, top -0.040
     -
     - slice +0.026, top +0.035
     - 0
     - 0
     - slice 56.3%, top 55.5% of its rows
     - ``slice_clock_pins.rst``
   * - 29
     - ce3c987 (run 28's databases)
     - ``dcmp_top``
     - The new setup ECO stage on run 28's clock-fix database (two cells
       resized, four nets routed again), then ``signoff run`` of the top,
       stopped in DRC once run 30 had signed off the same database: every
       other group passes but ``slack``, which fails only on the two pending
       rows of run 28's miss
     - +0.088
     -
     - +0.035
     - 0
     - 0
     - 29,372 cells without fill
     - ``setup_eco.rst``
   * - 30
     - 7a2cf2f
     - both
     - One ``make signoff`` from a clean checkout with the setup ECO stage:
       ``SIGNOFF PASS`` at both levels, and flat timing, the partition
       report, the grid analysis, scan shift, netlist BIST and the reset
       simulation pass; then ``--release`` at both levels, ``make handoff``
       and ``make images``
     - slice +0.104, top +0.087
     - 0
     - slice +0.026, top +0.035
     - 0
     - 0
     - slice 56.3%, top 55.5% of its rows
     - ``setup_eco.rst``
   * - 31
     - eee94a7
     - both
     - Run 30 again on a new machine, with the setup ECO's messages
       renumbered: one ``make signoff`` from a clean checkout, ``SIGNOFF
       PASS`` at both levels and every project check passing, every recorded
       figure equal to run 30's; then ``--release`` at both levels, ``make
       handoff`` and ``make images`` (release 1.2)
     - slice +0.104, top +0.087
     - 0
     - slice +0.026, top +0.035
     - 0
     - 0
     - slice 56.3%, top 55.5% of its rows
     - ``setup_eco.rst``
   * - 32
     - 0b9080f
     - ``dcmp_top``
     - Trials of the line depth ECO's flow on run 31's databases (release
       1.2): cones, plan, apply and sign-off of the ECO top in its own
       configuration, run by hand; each failure fixed before run 33
     - top +0.087
     - 0
     - top +0.035
     - 0
     - 9 DRC items, then 0
     - 187 cells added, 51 removed
     - ``line_depth_eco.rst``
   * - 33
     - 9b1dbdd
     - both
     - One ``make signoff`` from a clean checkout with the line depth ECO:
       release 1.2 rebuilt as the ECO's start and checked against its
       checksums, ``SIGNOFF PASS`` of the slice and of the ECO top, and every
       project check passing on the ECO top; then ``--release`` on both
       configurations, ``make handoff`` and ``make images`` (release 1.3)
     - slice +0.104, top +0.087
     - 0
     - slice +0.026, top +0.035
     - 0
     - 0
     - slice 56.3%, top 55.6% of its rows
     - ``line_depth_eco.rst``
   * - 34
     - 698692f
     - ``dcmp_slice``
     - One ``make signoff`` from a clean checkout of the repaired RTL,
       stopped in the slice's clock-fix stage
     - -0.381 after the ECO stage
     - -0.936
     - -0.016 at fast
     - 0
     - 0
     - slice 68%
     - ``repair_run.rst``
   * - 35
     - a514c5a
     - ``dcmp_slice``
     - Slice alone in the main checkout's build, stopped at the session's
       end in the ECO stage
     - -1.142 once extracted
     - -55.654
     - -0.058 at fast
     - 0
     -
     - slice 67%
     - ``repair_run.rst``
   * - 36
     - ae5fac1
     - ``dcmp_slice``, ``dcmp_top``
     - One ``make signoff`` from a clean checkout with the fitted wire
       capacitance, stopped in the top's detailed routing; slice sign-off
       25 of 26 checks run passed, ``electrical`` failed on three pins; top
       -0.960 ns after its global-route repair
     - slice +0.120 after the ECO stage
     - 0
     - slice +0.021 at fast
     - 0
     - 0
     - slice 67%
     - ``repair_run.rst``
   * - 36 (second pass)
     - dd60d13
     - ``dcmp_slice``, ``dcmp_top``
     - The same clone moved forward: the slice again from its ECO stage
       with the electrical stage, then the top; slice sign-off fails only
       ``slack`` (setup -0.348 ns; ``drc`` stopped unfinished); top +0.118 ns
       after its global-route repair, stopped in its antenna rounds
     - slice -0.348 after the electrical stage
     - -0.376
     - slice -0.033 at fast
     - 0
     - 0
     - slice 67%
     - ``repair_run.rst``
   * - 37
     - 05987f4, e0d2e23
     - ``dcmp_slice``, ``dcmp_top``
     - The same clone moved forward: the slice from its electrical stage,
       which now routes only its buffers' nets, and the setup ECO after it;
       the top from its synthesis (framer change). ``SIGNOFF PASS`` of the
       slice in the run and with ``--release``; the top's electrical stage
       was run again after commit e0d2e23, then the top's sign-off and the
       project's checks (see the record)
     - slice +0.011, top +0.110 (flow, final)
     - 0
     - slice +0.011 at fast (sign-off)
     - 0
     - 0
     - slice 67.3%, top 56.5%
     - ``repair_run.rst``
   * - 38
     - 17a1c3a, 7ac3381
     - ``dcmp_slice``
     - The same clone moved forward: the slice from its new grid ECO stage
       (13 cells moved off overloaded rail via stacks), then its electrical
       and setup ECOs; ``SIGNOFF PASS`` of the slice, the project's checks
       all passing (``GRID PASS``, worst item 84.5% of its bar); the top's
       databases are run 37's, signed off again against the new slice;
       both levels also pass with ``--release``
     - slice +0.070 (flow, final; sign-off +0.070)
     - 0
     - slice +0.007 at fast (sign-off)
     - 0
     - 0
     - slice 67.3%
     - ``grid_eco.rst``
   * - 40
     - 286589d to bbd45ef
     - ``dcmp_slice``
     - The 96-word latch queue, one clean clone moved forward through ten
       commits; left to the tree builder the word entries' clocks stopped
       global routing (4,160 overflows at 72%, commit 351d1d3); with the word
       gates held out of it (commit bbd45ef, lead 1.0 ns) detailed routing
       ended without violation; stopped before the ECO stages; no top layout
     - -0.945 (extracted, commit bbd45ef)
     - -34.078
     - -0.980 at slow (extracted)
     - 0
     - 0
     - slice 68%
     - ``latch_queue_run.rst``
   * - 41
     - 71c8ef4
     - ``dcmp_slice``
     - The slice with the word gates leading the registers by 2.0 ns, to
       the end of the routing stage at 6 threads
     - -0.984 (extracted)
     - -34.253
     - -0.993 at slow (extracted)
     - 0
     - 0
     - slice 68%
     - ``latch_queue_run.rst``
   * - 42
     - 348118b to 96fd1a9
     - ``dcmp_slice``, ``dcmp_top``
     - The word gates on a tree of their own, balanced against the other
       registers at the tree, ECO and clock-fix stages; slice to GDS and
       sign-off, top built on its views and stopped in its ECO stage
     - -0.014 (slice, final stage)
     - -0.038
     - -0.159 at fast (slice, one endpoint)
     - 0
     - 0
     - slice 68%
     - ``gate_tree_run.rst``
   * - 43
     - 5021a0d, d343412
     - ``dcmp_slice``, ``dcmp_top``
     - Slice from its electrical stage with sg13g2_buf_16 latch clock leaves
       and hold cells in the setup stage, signed off (``SIGNOFF PASS
       dcmp_slice: 30 passed``); top with the link FIFO's mend, slices held
       out of its tree builder, to GDS; its sign-off stopped in the mutant
       check, with slack failed on one shift item
     - +0.050 (slice, sign-off), +0.067 (top, final stage)
     - 0
     - +0.051 at fast (slice, sign-off), +0.083 (top, final stage)
     - 0
     - 0
     - slice 69.7%, top 57.0%
     - ``latch_signoff_run.rst``
