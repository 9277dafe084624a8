Top: the ECO's buffers on the bus to the slices
===============================================

Runs 10 and 11 are the first runs of both levels on this machine, from a clean
clone (slice from commit 5db0c93, top from commit 59eefdc, 8 threads). They
take the route and ECO stages' repair of the held test pins (run 9's
diagnosis), the wider top TopMetal1 straps and slice views written from
parasitics scaled to each corner.

The slice (run 10) signed off: ``SIGNOFF PASS dcmp_slice``, 30 checks, setup
+0.202 ns, hold +0.062 ns, DRC in 2,064 s. The top (run 11) did not::

   FAIL  electrical   13 of 28 items passed
        fail slew/func/slow_1p08V_125C: 123 pins over; worst block_diode_75/A 4.299 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 43 pins over; worst wire16133/X 655 fF (at most 300)
   FAIL  slack        55 of 57 items passed
        fail setup/func/slow_1p08V_125C: -0.71259 ns (at least 0), u_fifo.read_select[31]_reg/Q to u_deaggregator.entry[58]_reg/D; 18 of 13923 endpoints miss
   SIGNOFF FAIL dcmp_top (not signed off): 29 passed; failed: slack, electrical; open: record

DRC (1,195 s), LVS, crossings, gate-level simulation and the levels check
passed. The project's grid analysis passed on this run; flat timing did not
(-0.861 ns at slow into the slices, -0.145 ns hold).

Diagnosis
---------

Every over-limit pin sits on the deaggregator's ``send_data`` bus to the
slices, on buffers that the ECO stage added (``wire16133`` and its
neighbours are absent from ``6_route.odb``). The ECO reads extracted
parasitics, and the nets that its repair changed fell back to wire load
models with no wire (``EST-0027``), so ``sg13g2_buf_1`` looked strong enough.
The bus runs past the slices, whose abstracts block Metal1 to Metal5, and its
routes detour round them:

.. list-table:: One bus net (``net16124``, three slice pins), slow corner
   :header-rows: 1

   * - Estimate
     - Capacitance (pF)
   * - Placement
     - 0.289
   * - Global routes
     - 0.540
   * - Extracted, times 1.12
     - 0.657

The setup miss has the same cause in another form. The FIFO's read select
reaches the entries through an ``sg13g2_inv_1`` on 0.23 pF and an
``sg13g2_buf_1`` on 0.29 pF, at 1.5 and 1.9 ns of slew. The path read
+0.07 ns on global routes and -0.86 ns extracted, and no repair saw it.

Fix
---

- The top's ECO estimates changed nets from their placement
  (``eco_placement_estimates``). The global-route estimate, tried first,
  stopped the repair with ``RSZ-0074`` on the routed database.
- The top's flow file holds every net to 0.8 ns and 0.15 pF, so that long
  nets get strong drivers before routing and a net that the ECO splits on
  placement estimates stays inside the cells' limits once routed.

Run 12 tried the placement estimate in the slice's ECO too. Its sign-off
stopped on the clock check::

   FAIL  clocks       12 of 15 items passed
        fail slew/func/typ_1p20V_25C: 155.12 ps (at most 150), u_predictor.write_enable[3]_reg/CLK; 1 of 5068 pins over

so the slice keeps the ECO of run 10, which the final run rebuilds.
