Closing run and release runs
============================

Run 23 is ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` in a new
clone of commit df04184 with an empty build folder. It took 131 minutes
(7,872 s) on 15 cores and ended with exit status 2. It is the first clean run
with the core reset synchronizer anchored at the slices' reset pins, the
top's strip at the frozen outline, the top's ECO hold margin at 0.05 ns with
one more hold repair in the clock-fix stage, and flat timing on the top's
hand-off SDC (``top_reset_anchor.rst``).

Results
-------

::

   SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL dcmp_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, record
   partitions: FAIL utilization dcmp_top 55.3% against 56%
   flat: FAIL

The top met every timing check. Its ``slack`` check failed on two items only::

   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row dcmp_top:slack:setup/func/slow_1p08V_125C: remove the row
   fail pending/setup/bist/slow_1p08V_125C: nothing fails under the pending row dcmp_top:slack:setup/bist/slow_1p08V_125C: remove the row

Those rows stood in ``signoff/pending`` at commit df04184 for run 18's setup
miss, and run 23 had fixed the miss. They were removed (commit f9242ee), and
the release runs below were made on run 23's databases with that list.

The same two items stopped ``flow/compare_timing.py`` with a ``ValueError``,
so ``make flow-timing`` failed without its table. The script now skips the
items that judge pending rows and fails on any other item that it cannot
read (commit 7d456a5). Run on run 23's build, it gives no difference over
20 ps at either level, mode or corner.
The flow's figures come from ``flow/mode_timing.tcl``, one mode and corner a
session, on the same final databases as sign-off's (``build/flow_timing.txt``).

.. list-table:: Flow timing against sign-off, ``dcmp_slice``, run 23 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Flow
     - Sign-off
     - Difference
   * - func
     - slow
     - setup
     - +0.104
     - +0.104
     - -0.000
   * - func
     - slow
     - hold
     - +0.053
     - +0.053
     - -0.000
   * - func
     - fast
     - setup
     - +1.820
     - +1.820
     - +0.000
   * - func
     - fast
     - hold
     - +0.026
     - +0.026
     - -0.000
   * - shift
     - slow
     - setup
     - +13.761
     - +13.761
     - +0.000
   * - shift
     - slow
     - hold
     - +0.053
     - +0.053
     - -0.000
   * - shift
     - fast
     - setup
     - +16.878
     - +16.878
     - -0.000
   * - shift
     - fast
     - hold
     - +0.026
     - +0.026
     - +0.000
   * - bist
     - slow
     - setup
     - +0.104
     - +0.104
     - -0.000
   * - bist
     - slow
     - hold
     - +0.053
     - +0.053
     - -0.000
   * - bist
     - fast
     - setup
     - +1.820
     - +1.820
     - +0.000
   * - bist
     - fast
     - hold
     - +0.026
     - +0.026
     - -0.000

.. list-table:: Flow timing against sign-off, ``dcmp_top``, run 23 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Flow
     - Sign-off
     - Difference
   * - func
     - slow
     - setup
     - +0.034
     - +0.034
     - +0.000
   * - func
     - slow
     - hold
     - +0.145
     - +0.145
     - -0.000
   * - func
     - fast
     - setup
     - +2.447
     - +2.447
     - +0.000
   * - func
     - fast
     - hold
     - +0.023
     - +0.023
     - +0.000
   * - shift
     - slow
     - setup
     - +1.086
     - +1.086
     - +0.000
   * - shift
     - slow
     - hold
     - +0.145
     - +0.145
     - +0.000
   * - shift
     - fast
     - setup
     - +5.064
     - +5.064
     - +0.000
   * - shift
     - fast
     - hold
     - +0.023
     - +0.023
     - +0.000
   * - bist
     - slow
     - setup
     - +0.034
     - +0.034
     - +0.000
   * - bist
     - slow
     - hold
     - +0.145
     - +0.145
     - -0.000
   * - bist
     - fast
     - setup
     - +2.447
     - +2.447
     - +0.000
   * - bist
     - fast
     - hold
     - +0.023
     - +0.023
     - +0.000


.. list-table:: Sign-off figures of run 23
   :header-rows: 1

   * - Figure
     - ``dcmp_slice``
     - ``dcmp_top``
   * - Setup, worst of all modes (slow)
     - +0.104 ns
     - +0.034 ns, ``test_scan_in[4]`` to ``g_slice[0].u_slice/test_scan_in[0]``
   * - Hold, worst of all modes (fast)
     - +0.026 ns
     - +0.023 ns, ``link_data[16]`` to ``u_deskew.in_data[16]_reg/D``
   * - Die
     - 3,811.68 x 627.48 um, 2,391,753 um2
     - 4,315.20 x 2,668.68 um, 11,515,888 um2
   * - Cell area and utilization
     - 707,507 um2 and 600,410 um2 of macros, 56.3%
     - 694,222 um2, 55.3% of the top's rows
   * - Power (typical, sign-off's activity)
     - 21.57 mW
     - 120.23 mW
   * - DRC violations
     - 0
     - 0

The slice's databases are exactly run 18's (its netlist is the same file to
the bit), because nothing in its flow changed.

The top's stages read::

   outline: strip of 474.72 um capped at 464.16 um by the outline's width of 4315.20 um, 28022 um2 of rows short
   anchor: 3 cells of u_core_reset.* at 407.1 1507.0 um, the mean of 4 rst_core_n pins
   clock tree: g_slice\[0\].u_slice/clk_core 2.581 ns before the registers' mean against 2.740 ns, 0 buffers added
   eco: setup 0.154 ns, hold -0.089 ns, 276 slew and capacitance violations
   6_eco              WNS  -0.060 ns  ... hold WNS slow   0.100 fast  -0.111 ns
   clock fix: 21 register clock pins over 0.18 ns at slow
   clock fix: hold -0.111 ns after the ECO's reroute
   clock fix: 90 hold buffers added
   clock fix: worst slew of the pins after routing 0.051 ns at slow
   6_fix              WNS   0.127 ns  ... hold WNS slow   0.145 fast   0.028 ns

The stage lines come from sessions with both corners loaded, in which the
port budgets read differently from sign-off's one corner a session (the
``6_eco`` line's -0.060 ns is +0.000 ns there). The flow's per-mode timing,
one corner a session, equals sign-off's.

Run 22 (``top_reset_anchor.rst``) had the same settings but is not this run:
the stages run by hand there loaded the fast corner from the floorplan on,
where the Makefile loads it from the tree stage on, so its global placement
differed from the first stage that reads timing.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass, 3 chains in the slice and 16 at the top
   * - Memory BIST on the final netlists
     - pass, ``test_mbist_done`` after 5,133 core cycles, no fail bit
   * - Reset simulation
     - pass
   * - Grid analysis
     - pass, peak BIST 171.47 mW (estimate, typical SRAM Liberty). At 1.25
       times that, VDD 1.310% (slice 0.260, top 1.050) and VSS 0.897%. Worst
       current density Via1 to Via4 of the slice at 94.8% of 70% of the limit
   * - Flat timing
     - fail, func and bist setup -0.025 ns at slow out of slice 0; every
       hold passes (+0.053 ns at slow, +0.023 ns at fast)
   * - Partition report
     - fail, the top at 55.3% (694,222 um2 over 1,255,997 um2); slice 56.3%
   * - Flow timing against sign-off
     - no difference over 20 ps, after the fix of ``compare_timing.py``

Flat timing's one miss is the path from ``g_slice[0].u_slice/u_line_state.suppressed_reg``
to ``u_reg_file.g_counter[7].u_counter.count[14]_reg``. Inside the slice the
flop drives 0.152 pF with 0.96 ns of slew. The path reads 0.28 ns worse flat
than through the slice's timing view, on which sign-off of the top reads
+0.256 ns.

The top grew by 31.3% from the scan netlist (694,222 over 528,883 um2), against
the 36% that sized the strip. The strip stopped at the outline, so the top came
out 0.7 points under 56%. Run 24, with an allowance of 0.315 (strip 458.40 um),
filled 56.9% of its rows and missed setup by 0.16 ns on a run by hand
(``top_reset_anchor.rst``), so run 23 stands.

Release runs
------------

With the pending list of commit f9242ee (the two stale rows removed), in the
clone of run 23 on its databases, as they stood at the end of ``make
signoff``::

   signoff run signoff/dcmp_slice.toml --release -j 7 --out build/signoff/release_dcmp_slice
   SIGNOFF PASS dcmp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/dcmp_top.toml --release -j 7 --out build/signoff/release_dcmp_top
   SIGNOFF PASS dcmp_top: 32 passed; not applicable: frozen, rebuilt

The two ran side by side and took 7 and 11 minutes. The top's ``slack`` check
passed all 57 items, with setup +0.034 ns and hold +0.023 ns as in run 23,
and its ``goals`` check the die area goal (11,515,888 um2 against at most
11,516,000 um2). Release 1.0 is signed off on these two verdicts.

Hand-off
--------

``make handoff NUM_THREADS=2`` on run 23's databases wrote the remaining
hand-off files in 244 s (the top's SPEF and SDC files had been written for the
flat timing) and listed 87 files in ``build/handoff/files.txt``, exit 0.

A later ``make images NUM_THREADS=2`` in the same clone took the new thread
count for a changed input and began to rebuild the slice from its floorplan.
It was stopped in the slice's routing stage, before that stage wrote its
database: the slice's 7_final database, GDS, netlist, SPEF and views and every
top file are those of run 23, as the release runs read them. The slice's
checkpoints up to its tree stage in that clone are the rebuilt ones. The
layout pictures were then drawn from the GDS and placed database by the
Makefile's own commands, and the slice's pictures equal those of run 18 to the
byte.
