Repair of release 1.3: first layout of the larger slice
=======================================================

Runs 34 and 35 lay out the repaired RTL (``reg_ack`` held off in a core reset,
a slice queue of 36 words and 16 headers, every loss breaking its channel).
Neither reached the top's layout or any sign-off.

Run 34
------

One ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a clean clone
of commit 698692f, with an empty build folder and an empty home folder. It was
stopped in the slice's clock-fix stage, after the setup figures below, because
the slice's RTL had to change (run 35).

The slice synthesized to 47,643 cells (33,405 without buffers and inverters,
6,858 flops), against 29,951 for release 1.2. The floorplan asked for a core
4,486 um wide and stopped at the frozen outline::

    outline: core of 4486.08 um capped at 3796.32 um by the outline's width of 3811.68 um, 422381 um2 short
    outline: cells 580633 um2, scan and ties 152134 um2, 28% allowance, macros 600410 um2, at 56% 2747057 um2, core 3796.32 x 612.36 um

Global routing had no overflow (32% of the resources), and detailed routing
ended with no DRC item after three antenna rounds (3,808 s). Setup at slow::

    5_cts              WNS  -0.043 ns  TNS    -0.338 ns
    6_2_global_route_repair WNS  -0.075 ns  TNS    -0.075 ns
    6_3_extracted      WNS  -0.725 ns  TNS   -50.260 ns
    6_eco              WNS  -0.381 ns  TNS    -0.936 ns

After the ECO stage the worst endpoints were::

    u_input.g_word[29].u_entry.u_gate.u_cell/GATE (sg13g2_slgcp_1)    9.53    9.91   -0.38 (VIOLATED)
    u_predictor.u_recent0.u_gate.u_cell/GATE (sg13g2_slgcp_1)   10.83   11.07   -0.25 (VIOLATED)
    u_predictor.u_recent1.u_gate.u_cell/GATE (sg13g2_slgcp_1)   10.83   11.07   -0.25 (VIOLATED)
    u_unpacker.near[32]_reg/D (sg13g2_sdfrbpq_2)   11.58   11.62   -0.04 (VIOLATED)

Cause. The enable of each word entry's clock gate was
``word_store_stage && word_write == i``, and ``word_store_stage`` holds
``word_from_stage``, which depends on the decoder's take of the head word. A
probe on the run's ``6_route.odb`` traced the cone from
``u_unpacker.beats_left[1]_reg`` through the take into 35 gate enables,
whose gates are clocked about 1.8 ns before the registers (3.55 ns launch,
1.76 ns at the gate). With 24 entries the same cone had met timing. The
utilization of 68% (placed cells and macros over the core, after the ECO
stage) stretches it further.

Fix (commit a514c5a). A staged word or header is written into the entry at the
write pointer whenever it is staged, also when it goes straight to the head
register, since that entry is free then and the pointer does not move. The
enables are then decoded from registers alone. The predictor's two gates and
the unpacker's ``near`` registers were not changed; their figures after the
setup ECO stage are not known, because the run was stopped first.

Run 35
------

``make slice-gds slice-views NUM_THREADS=8`` in the main checkout's build
folder on commit a514c5a, run while the documents were written and stopped at
the session's end in the slice's ECO stage. The queue's gates are not among
the five worst endpoints of its global-route repair and extracted reports, and
global routing and its repair did better than run 34's::

    5_cts              WNS  -0.183 ns  TNS    -0.269 ns
    6_1_global_route   WNS  -0.321 ns  TNS    -5.772 ns
    6_2_global_route_repair WNS   0.036 ns  TNS     0.000 ns
    6_3_extracted      WNS  -1.142 ns  TNS   -55.654 ns

Detailed routing took 2,441 s. Once extracted, the holding registers of the
line SRAMs and the queue's head word miss by up to 1.14 ns::

    u_predictor.g_macro[1].u_hold.q[47]_reg/D (sg13g2_sdfrbpq_1)   10.36   11.51   -1.14 (VIOLATED)
    u_predictor.g_macro[3].u_hold.q[46]_reg/D (sg13g2_sdfrbpq_1)   10.35   11.42   -1.07 (VIOLATED)
    u_input.u_beat.q[34]_reg/D (sg13g2_sdfrbpq_1)   10.12   11.02   -0.90 (VIOLATED)

The worst path starts at ``u_unmap.residual_depth[3]_reg``, launched at
2.876 ns of clock latency and captured at 2.412 ns, so 0.46 ns of the miss is
skew between the unmapping stage and the holding register of macro 1. The
extracted routes read about 1.2 ns worse than the global routes that the
repair saw, against about 0.65 ns in run 34. At 67% utilization the routes between the queue, the unpacker and the
macros' holding registers are longer than the placement estimates allow for.
The ECO stage's figures are not known.

What follows from it, for the next run:

- The estimate gap at this utilization needs the repair at global route to
  aim higher, or the paths into the holding registers and the head word need
  a shorter cone, or the queue's entries need to sit away from the band
  between the macro rows. Each must be judged at global route and extracted,
  not by a full run.
- The predictor's two gate enables that missed in run 34 are not among the
  five worst endpoints of run 35's global-route repair or extracted
  reports.

Not run
-------

No sign-off, hand-off or project check ran on the repaired design. Release
1.3 (run 33) remains the design that is signed off.
