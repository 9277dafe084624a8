Top: setup ECO on the routed database
=====================================

Run 28 left one sign-off miss, -0.040 ns of setup at slow (func and bist) on
``u_framer.write_word[10]_reg`` to the enable of the link FIFO's clock gate
``u_fifo.g_entry[25].u_gate.u_cell`` (``slice_clock_pins.rst``). Run 29 finds
its cause on run 28's databases and closes it with a new flow stage. Run 30
is the closing run: ``make -j2 signoff SIGNOFF_FLAGS=--record
NUM_THREADS=8`` in a new clone with an empty build folder.

Cause
-----

The path had +0.227 ns at slow after the ECO stage and -0.040 ns after the
clock-fix stage, whose only changes were 11 clock pin buffers and 40 hold
buffers elsewhere. The flow's stage reports (``6_eco.txt`` and ``6_fix.txt``
of run 28) show where the 0.267 ns went::

                               cap (pF)  delay (ns)  arrival (ns)
   after the ECO stage
     place14700/X (sg13g2_buf_4)  0.066     0.278      2.721
     u_fifo.g_entry[25].u_gate.u_cell/GATE            7.994
   after the clock-fix stage
     place14700/X (sg13g2_buf_4)  0.169     0.352      2.845
     u_fifo.g_entry[25].u_gate.u_cell/GATE            8.271

The launch clock came 0.050 ns later, and one net of the write decode,
``place14700`` to ``place14699``, grew from 66 fF to 169 fF: the clock-fix
stage routes every signal net again, and the router took that net on a
detour. The other stages of the path changed by a few picoseconds each. The
clock gate's own clock pin sits at 0.65 ns of latency, 1.23 ns ahead of the
registers that launch its enable, so the enable paths of the FIFO's 32 gates
have little room; the same gate's enable was the top's worst path in runs 6
and 7 too (``route_repair.rst``).

Both reroutes route every signal net, because the detailed router could not
read back some of its own jogs at macro and port pins (``DRT-1010``, the
slice's first ECO in ``slice_freeze_outline.rst``). Each full reroute moves
setup by up to 0.27 ns from what the repair saw, so no repair margin ahead of
it holds.

The stage
---------

``6_setup`` runs after the clock-fix stage and before fill, in two sessions
(``flow/6_setup_plan.tcl``, ``flow/6_setup_eco.tcl``, settings in
``flow/dcmp_top/6_setup_eco.tcl``):

1. The first session reads ``6_fix.odb``, extracts it with the RC corners of
   sign-off (1.12 and 0.88 times the nominal capacitance) and, when the
   flow's setup slack at slow is under 0.02 ns, resizes cells one drive step
   at a time. Each round takes the worst endpoint under the margin of 0.08 ns
   and tries each combinational cell on its path one drive step up. It keeps
   the step that gains the most, when no other endpoint under the margin
   loses more than 1 ps and none newly falls under it, hold at both corners
   stays over 0.02 ns and no slew or capacitance violation is added. Only
   cells are resized, so every net keeps its instances and its extracted
   wire. The session writes the resizes to ``6_setup_edits.tcl`` and no
   database, since a database written after extraction breaks Metal2 to
   Metal4 minimum area.
2. The second session reads ``6_fix.odb`` again, resizes the chosen cells,
   legalizes only them, destroys the wires of their nets and routes those
   nets with the global router's incremental mode and the detailed router,
   with the antenna rounds of the other stages. It writes ``6_setup.odb`` and
   times it on fresh extraction.

A level without the settings file, or with setup over its floor, passes
``6_fix.odb`` through unchanged. The slice has none: its sign-off setup slack
is +0.104 ns.

What did not serve
^^^^^^^^^^^^^^^^^^

- The resizer's ``repair_timing -setup`` with resizing only
  (``-skip_buffering -skip_gate_cloning -skip_buffer_removal
  -skip_pin_swap``) on the extracted routed database crashed at its first
  resize (signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from
  ``dbInst::swapMaster``), with the routing layers set and without them. A
  plain ``swapMaster`` in the same session, outside ``repair_timing``, does
  not crash.
- The same repair on placement estimates alone read +0.100 ns of setup at
  slow on run 28's database, where extraction reads -0.040 ns. It does not see
  the detour, so it cannot judge what to resize.
- A trial with a full global route ahead of the repair stopped on an error of
  the trial script (the fast corner was not loaded) and was not carried on.

The stage's own checks
^^^^^^^^^^^^^^^^^^^^^^

The second session stops on an edit that it cannot apply. Each was seen to
fail once on a bad edits file, with run 28's ``6_fix.odb`` in a scratch
folder (2 threads)::

   set setup_edits {no_such_cell sg13g2_buf_8}
   [ERROR FLW-0044] setup eco: no_such_cell or sg13g2_buf_8 is not in the database

   set setup_edits {place15559 sg13g2_nand2_1}
   [WARNING ODB-0045] Failed(termSize) to swap: sg13g2_buf_4 -> sg13g2_nand2_1 place15559
   [ERROR FLW-0045] setup eco: place15559 cannot take sg13g2_nand2_1

In runs 29 and 30 the first session's checks after the resizing (hold under
the floor, added slew or capacitance violations) and its check that an
endpoint comes back to its slack once a trial resize is undone had not fired,
and their numbers repeated numbers of ``flow/write_handoff_sdc.tcl``'s
messages. From run 31 on, the stage's five messages are ``FLW-0052`` to
``FLW-0056`` (``FLW-0044`` above is now ``FLW-0054``, ``FLW-0045`` is
``FLW-0055``), and the top's strap check in its grid stage is ``FLW-0025``,
no longer a repeat of the partition report's ``FLW-0021``.

Each of the three checks was seen to fail once on run 31's ``6_fix.odb`` of
the top (commit eee94a7, 4 threads), with a copy of
``flow/6_setup_plan.tcl`` that holds one bad line, in a scratch clone:

.. list-table::
   :header-rows: 1
   :widths: 34 56 10

   * - Bad line
     - Printed
     - Exit
   * - ``set_clock_uncertainty -hold 0.5 [all_clocks]`` ahead of the
       judgement after the resizing
     - ``setup eco: setup -0.002 ns, hold -0.415 ns, 185 slew and capacitance
       violations after resizing``, then ``[ERROR FLW-0052] setup eco: the
       resizing takes hold to -0.415 ns, under the floor of 0.020 ns``
     - 1
   * - ``set_max_transition 0.05 [current_design]`` at the same place
     - ``[ERROR FLW-0053] setup eco: the resizing adds slew or capacitance
       violations (185 to 90305)``
     - 1
   * - The trial resize left in place: ``replace_cell $cell $to`` where the
       script restores the cell
     - ``[ERROR FLW-0056] setup eco: u_fifo.g_entry[25].u_gate.u_cell/GATE
       does not come back to its slack once place14700 is restored``
     - 1

In the first two, the session printed the same lines as run 31's own stage
up to its count of resizes (``2 resizes in 2 cells``) before the bad line took
effect; the third stopped at the first trial that moved the endpoint's slack, on
``place14700``.

Run 29: the stage on run 28's databases
---------------------------------------

Run 29 is ``make top-gds NUM_THREADS=8`` (commit ce3c987) on a copy of run
28's build folder, then ``signoff run signoff/dcmp_top.toml -j 8`` on its
databases. Every stage up to ``6_fix`` was kept, since its inputs did not
change; the slice went through the new stage unchanged, and its abstract and
three timing views came out byte for byte the same as run 28's. The stage's lines::

   setup eco: setup -0.040 ns, hold 0.035 ns, 185 slew and capacitance violations before
   setup eco: _18993_ sg13g2_inv_2 to sg13g2_inv_4, u_fifo.g_entry[25].u_gate.u_cell/GATE -0.040 to 0.094 ns
   setup eco: g_slice[3].u_slice/out_ready left at -0.002 ns, no resize gains
   setup eco: place15559 sg13g2_buf_4 to sg13g2_buf_8, u_reg_file.g_counter[7].u_counter.count[14]_reg/D 0.064 to 0.166 ns
   setup eco: 2 resizes in 2 cells, 1 endpoints left under the margin
   setup eco: 2 cells resized, 4 nets to route again
   setup eco: 0 antenna rounds, 0 nets over the ratio

The first session took 34 s and the second 222 s; detailed routing of the
four nets ended with no violation after three iterations. ``_18993_`` drives
the write word's bit toward all 32 gates' decode, so its resize lifted every
gate enable at once. Of the 28,290 nets in the extracted SPEF, 33 changed
their capacitance by more than 0.5 fF against ``6_fix``'s, the largest by
27 fF (``net15559``, the input of the resized ``place15559``, routed
shorter), three more by 7 to 15 fF and the other 29 by under 5 fF: the
rerouted nets and their neighbours.

The endpoint left is a port path, ``bf_ready[3]`` through one
``sg13g2_buf_8`` into slice 3's ``out_ready``, which the flow times with the
0.25 ns of setup uncertainty at the slices' pins that sign-off does not add
(``slice_clock_pins.rst``). It reads -0.002 ns in the flow and passes
sign-off; no resize of that one buffer gains.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 28
     - Run 29
   * - Flow, setup at slow after ``6_fix`` / ``6_setup`` (ns)
     - -0.040 / (no stage)
     - -0.040 / -0.002
   * - FIFO gate enable of entry 25 in the flow, at slow (ns)
     - -0.040
     - +0.09
   * - Sign-off setup at slow, func and bist (ns)
     - -0.040
     - +0.088
   * - Sign-off hold at fast (ns)
     - +0.035
     - +0.035
   * - Cells (without fill)
     - 29,372
     - 29,372

Sign-off of run 29's top passed every group that ended but ``slack``, which
failed only on the two pending rows of the setup miss, with nothing under
them. Commit 7a2cf2f removes those rows. Its DRC had not ended after two hours
beside run 30 and was stopped once run 30 had signed off the same database
(run 30's final database of the top is byte for byte run 29's).

Run 30: the closing run
-----------------------

Run 30 is ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` in a new
clone of commit ce3c987 with an empty build folder. Commit 7a2cf2f, which
only removes the two pending rows of run 28's miss, was pulled into the clone
while the slice was being routed, before sign-off read the list; it changes
no input of any flow stage. The run took 7,691 s (128 minutes) on 15 cores,
beside run 29's sign-off, and ended with exit status 0::

   SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   partitions: pass
   flat: pass
   SIGNOFF PASS dcmp_top: 31 passed; not applicable: frozen, rebuilt, record
   GRID PASS

Every stage line of both levels up to the top's clock-fix stage, and the
slice's abstract and timing views byte for byte, equal run 28's, and the
setup ECO printed the same lines as in run 29. Scan shift (3 chains of the
slice, 16 of the top), memory BIST on the final netlists, the four-state reset
simulation, the partition report (slice 56.3%, top 55.5% of their rows), flat
timing and the grid analysis pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 30
   * - Slice sign-off setup at slow / hold at fast (ns)
     - +0.104 / +0.026
     - +0.104 / +0.026
   * - Top sign-off setup at slow, func and bist (ns)
     - -0.040
     - +0.087
   * - Top sign-off hold at fast (ns)
     - +0.035
     - +0.035
   * - Flat setup at slow, worst / into / out of the slices (ns)
     - -0.040 / +0.015 / +0.031
     - +0.015 / +0.015 / +0.171
   * - Flat hold at fast, worst / into / out of the slices (ns)
     - +0.026 / +0.218 / +0.039
     - +0.026 / +0.218 / +0.039
   * - Top cell area, utilization of its rows
     - 693,239 um2, 55.5%
     - 693,251 um2, 55.5%
   * - Static drop, VDD / VSS (% of 1.2 V, estimate)
     - 1.152 / 0.828
     - 1.152 / 0.828
   * - Die
     - 4,312.32 x 2,668.68 um
     - 4,312.32 x 2,668.68 um

The top's worst setup path is the FIFO gate enable of run 28's miss,
``u_framer.write_word[10]_reg`` to ``u_fifo.g_entry[25].u_gate.u_cell``, now
+0.087 ns. Flat out of the slices gained 0.14 ns from the second resize
(``place15559``, on the path from a slice to ``u_reg_file.g_counter[7]``).

Flow against sign-off
^^^^^^^^^^^^^^^^^^^^^

The flow's figures come from ``flow/mode_timing.tcl``, one mode and corner a
session, on the same final databases as sign-off's. No figure differs by
more than 20 ps (``0 differences over 20 ps``).

.. list-table:: Flow timing against sign-off, ``dcmp_slice``, run 30 (ns, ``build/flow_timing.txt``)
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

.. list-table:: Flow timing against sign-off, ``dcmp_top``, run 30 (ns, ``build/flow_timing.txt``)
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
     - +0.087
     - +0.087
     - +0.000
   * - func
     - slow
     - hold
     - +0.197
     - +0.197
     - +0.000
   * - func
     - fast
     - setup
     - +2.448
     - +2.448
     - +0.000
   * - func
     - fast
     - hold
     - +0.035
     - +0.035
     - -0.000
   * - shift
     - slow
     - setup
     - +1.614
     - +1.614
     - +0.000
   * - shift
     - slow
     - hold
     - +0.197
     - +0.197
     - -0.000
   * - shift
     - fast
     - setup
     - +5.287
     - +5.287
     - +0.000
   * - shift
     - fast
     - hold
     - +0.035
     - +0.035
     - -0.000
   * - bist
     - slow
     - setup
     - +0.087
     - +0.087
     - +0.000
   * - bist
     - slow
     - hold
     - +0.197
     - +0.197
     - +0.000
   * - bist
     - fast
     - setup
     - +2.448
     - +2.448
     - +0.000
   * - bist
     - fast
     - hold
     - +0.035
     - +0.035
     - -0.000

Release runs, hand-off and pictures
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After run 30, in the same clone and build folder, with run 30's figures in
``runs/signoff.csv`` (commit 09f54b7)::

   signoff run signoff/dcmp_slice.toml --release -j 4 --out build/signoff/release_dcmp_slice
   SIGNOFF PASS dcmp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/dcmp_top.toml --release -j 6 --out build/signoff/release_dcmp_top
   SIGNOFF PASS dcmp_top: 32 passed; not applicable: frozen, rebuilt

Both ran side by side with ``make handoff NUM_THREADS=8`` (87 files in
``build/handoff``) and then ``make images NUM_THREADS=8``, whose pictures are
in ``doc/images/``; the slice's two pictures came out byte for byte the
same as those of run 23 committed before.
The release runs read ``signoff/pending`` with its one row left,
``flat_timing``, which no sign-off check judges; the list is empty from the
release commit on. This is release 1.1.

Run 31: the closing run again on a new machine
----------------------------------------------

The build folders of runs 28 to 30 were lost with their machine. Run 31 is
``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` in a new clone of
commit eee94a7 with an empty build folder and an empty home folder, on a new
machine of the same kind with ``signoff`` 1.6d. Commit eee94a7 differs from
run 30's 7a2cf2f only in the numbers of five messages of the setup ECO stage
and one of the top's grid stage (see above), so every flow stage ran again.
The run took 8,093 s (135 minutes) on 15 cores, beside one CI run
(``.ci/run``, passed in 465 s) and the three bad-input sessions of the setup
ECO above, and ended with exit status 0::

   SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   partitions: pass
   flat: pass
   SIGNOFF PASS dcmp_top: 31 passed; not applicable: frozen, rebuilt, record
   GRID PASS

What was compared with run 30, and found equal:

- ``runs/signoff.csv``, which ``--record`` wrote again, byte for byte (every
  recorded figure of both levels);
- the flow's timing against sign-off's (``build/flow_timing.txt``), all 24
  rows of the table above to the picosecond, ``0 differences over 20 ps``;
- flat timing's summary (setup +0.015 ns at slow, hold +0.026 ns at fast),
  the partition report (slice 56.3%, top 55.5% of their rows) and the grid
  analysis (VDD 1.152%, VSS 0.828%, Via1 to Via4 at 94.8% of the bar);
- the setup ECO's lines, the same two resizes as in runs 29 and 30;
- the pictures of both levels, placed and routed, byte for byte against those
  of run 30 in ``doc/images/``.

Run 30's databases, GDS and logs were not at hand, so they were not compared.

After run 31, in the same clone and build folder::

   signoff run signoff/dcmp_slice.toml --release --out build/signoff/release_dcmp_slice
   SIGNOFF PASS dcmp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/dcmp_top.toml --release --out build/signoff/release_dcmp_top
   SIGNOFF PASS dcmp_top: 32 passed; not applicable: frozen, rebuilt

The two ran side by side, then ``make handoff NUM_THREADS=8`` (87 files in
``build/handoff``) and ``make images NUM_THREADS=8``.

The kit's antenna deck in its stricter copy (a diode that only a higher metal
joins is not counted; the copy is made from the kit's deck at run time, as
before on runs 15 and 16) was then run with KLayout on run 31's GDS of both
levels, 6 threads for the top and 4 for the slice. It found no antenna item
in either (1,040 s for the top, 521 s for the slice); sign-off's antenna check
does not see these nets. On run 15 the same copy had found the one top net
that sign-off then failed. The pending list was
empty. This is release 1.2: the design of release 1.1 with the renumbered
messages, rebuilt and signed off with ``signoff`` 1.6d.
