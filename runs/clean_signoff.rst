One make signoff from a clean checkout
=======================================

Run 16 is ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` in a new
clone of commit dc9f1ae with an empty build folder. It built both levels to
GDS, signed off the slice while the top was built, signed off the top and ran
the project's checks, in 150 minutes 52 seconds on 15 cores. Both levels give
``SIGNOFF PASS``. The partition report fails, because the top's own cells fill
61.5% of its rows against 56%.

Run 16 differs from run 15 in two ways:

- The antenna rounds after each detailed route go on to eight instead of
  three. The clock-fix stage of run 15 stopped after three rounds with one
  net left (``final_run.rst``).
- Flat timing reads sign-off's Liberty views (``final_run.rst``, "Flat timing
  against sign-off's views").

The clone was moved forward twice while the run went on, to commit 9f62c04
after the slice's GDS and views were written and to 1a9191a before the top's
sign-off began. Those commits change the pending list, the documents, the
Makefile's rule on intermediate files, the partition report's utilization
verdict, a new rebuild test and an override of the reset simulation. None of
them is an input of a flow stage (``git diff dc9f1ae 1a9191a``), so the
databases are those of dc9f1ae. ``make images`` afterwards in the same folder
redid no stage.

The slice's sign-off figures, the top's ECO summary and the first three
antenna rounds of the top's clock-fix stage match those of run 15 exactly.
The fourth round placed one more diode, on the net that run 15 left over::

   clock fix: 4 antenna rounds, 0 nets over the ratio
   clock fix: worst slew of the pins after routing 0.052 ns at slow

Results
-------

::

   SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcmp_top: 31 passed; not applicable: frozen, rebuilt, record
   build/signoff/status/dcmp_slice:0
   build/signoff/status/dcmp_top:0
   build/signoff/status/project_checks:2

.. list-table:: Figures of run 16
   :header-rows: 1

   * - Figure
     - ``dcmp_slice``
     - ``dcmp_top``
   * - Setup slack, worst mode, slow (ns)
     - +0.202
     - +0.152
   * - Hold slack, worst mode and corner (ns)
     - +0.062
     - +0.031
   * - Cell area (um2), utilization
     - 706,914, 56.2% with the macros
     - 772,093, 61.5% of the top's own rows
   * - Sign-off power (mW, own workload)
     - 21.21
     - 122.61
   * - Antenna, DRC, LVS
     - pass, pass, pass
     - pass, pass, pass (slices as black boxes in DRC and LVS)
   * - Sign-off time (s), DRC alone
     - not kept
     - 1,194

.. list-table:: Project checks of run 16
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass, 3 chains in the slice and 16 at the top
   * - Memory BIST on the final netlists
     - pass, 2,560 writes and reads on each of the 16 macros,
       ``test_mbist_done`` 5,133 core cycles after ``test_mbist_en``
   * - Flat timing (sign-off's Liberty)
     - pass, setup +0.138 ns at slow, hold +0.031 ns at fast
   * - Partition report
     - fail, top 61.5% against 56% (slice 56.2%, met)
   * - Grid analysis
     - pass, peak BIST 174.54 mW (estimate, typical SRAM Liberty). At 1.25
       times that, VDD 1.500% (slice 0.275, top 1.225) and VSS 1.066%. Worst
       current density Via1 to Via4 of the slice at 97.1% of 70% of the limit
   * - Reset simulation
     - pass, 30 checks

The stricter antenna deck of the kit (the copy that counts no diode behind a
higher metal) was run on the top's GDS of both runs, with KLayout on two
threads. On run 15 it found net12471 alone, at a Metal2 ratio of 223.6, the net
that sign-off failed. On run 16 it found nothing, in 1,132 s.

Top utilization
---------------

The top's own cells in run 16, by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Flops
     - 6,578
     - 418,103
   * - Clock tree (2,382 of them ``sg13g2_buf_16``)
     - 2,728
     - 110,441
   * - Logic
     - 9,492
     - 97,822
   * - Buffers
     - 5,830
     - 66,813
   * - Tie cells
     - 5,922
     - 42,980
   * - Hold delay cells
     - 1,305
     - 21,310
   * - Inverters
     - 1,554
     - 8,479
   * - Antenna diodes
     - 1,128
     - 6,140

The figures are those of run 15's database, which has one diode fewer. The
clock tree takes 14% of the top's area, mostly 16-fold buffers that hold the
registers' latency level with the slices' 1.4 to 1.6 ns at their clock pins.
Of the 5,922 tie cells, 5,907 each drive one flop's ``RESET_B``, because the
floorplan stage gives every tied pin a tie cell of its own, and 11 drive
nothing. A
tree with smaller leaf buffers and shared tie cells would bring the top under
56%. Neither was tried in this run.
