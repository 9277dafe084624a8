Word gates on a tree of their own (run 42)
==========================================

Run 42 is one build folder at the flow's 8 threads, started empty from commit
348118b with the tree stage of commit 6e40539, and carried forward through
commits 6e40539 (ECO stage) and 96fd1a9 (clock-fix stage). Each commit
changed one stage of the slice's flow, and only that stage and the ones after
it ran again. The slice was taken to its final database, GDS and timing
views, and ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` then
signed off the slice and built the top on its views. The top was stopped in
its clock-fix stage.

Cause
-----

A clean ``make signoff`` of commit 348118b failed at the slice for two
reasons. The tree stage named each buffer of the word entries' trees and its
net alike (``spread_clock_0_0_0``), so Yosys refused the final netlist and the
``rtl``, ``structure``, ``equiv``, ``crossings``, ``power``, ``ir`` and
``gatesim`` checks could not run, and the extracted parasitics missed 1,854
nets. The clock tree also failed ``port_skew``: the word gates hung on the
registers' own tree buffers, whose added load and wires put the port registers
from 3.0 to 4.9 ns at slow (``read_select[9]`` at 4.857 ns against a mean of
2.819 ns), against 0.5 ns allowed about the mean of all register clock pins.

Fix
---

- The tree stage gives the 95 word gates a tree of their own from the clock
  port, with a repeater every 250 um and ``sg13g2_buf_8`` over parts of 8
  gates, and the earlier side (gated latches or other registers) takes a
  chain of ``sg13g2_buf_8`` at its root. Every net of these buffers is named
  apart from its cell.
- The ECO stage measures the two means again on the extracted wires and adds
  to the chain (``flow/spread_clock.tcl``).
- The clock-fix stage centres the other registers on the mean of all register
  clock pins by taking buffers out of the chain or adding them
  (``flow/spread_centre.tcl``), and repairs hold once more.

Mean clock arrival at slow
--------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Word latches (ns)
     - Other registers (ns)
     - Change
   * - Tree stage, placement estimates
     - 3.800
     - 3.764, 3.416 to 4.229 with the latches
     - none needed
   * - Routing stage, extracted
     - 4.244 (3.926 to 4.638)
     - 3.716 (3.517 to 4.145)
     -
   * - ECO stage, before its repair
     - 4.244
     - 4.262
     - 7 buffers ahead of the registers
   * - ECO stage, extracted after its reroute
     - 4.269 (3.907 to 4.716)
     - 4.416 (4.227 to 4.867)
     -
   * - Clock-fix stage, before its reroute
     -
     - 3.922 to 4.651, mean of all pins 4.240
     - 3 of the 7 buffers removed

The first line is the stage's own report. The others come from
``::clock_arrival::latencies`` on the stage's database with its scaled
extraction, split by whether the pin lies behind a word gate.

Stages of the slice
-------------------

.. list-table:: ``build/dcmp_slice/reports/stages.txt``, slow setup and hold at both corners (ns)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold slow
     - Hold fast
     - Run time
   * - 5_cts
     - -0.072
     - -0.124
     - +0.008
     - -0.223
     - 254 s
   * - 6_2_global_route_repair
     - +0.062
     - 0
     - +0.083
     - +0.050
     -
   * - 6_3_extracted
     - -1.024
     - -81.117
     - -0.235
     - -0.081
     - 2,352 s (routing stage)
   * - 6_eco
     - -0.330
     - -3.368
     - -0.081
     - -0.156
     - 2,847 s
   * - 6_fix
     - -0.324
     - -3.288
     - +0.190
     - +0.001
     - 2,259 s
   * - 6_drv
     - -0.324
     - -2.983
     - -0.030
     - -0.157
     - 575 s
   * - 6_setup, 7_final
     - -0.014
     - -0.038
     - -0.034
     - -0.159
     - 1,239 s and 163 s

Detailed routing ended with no violation in every stage that routes. The
slice fills 68% of its core after routing. The extracted miss after routing
ran from ``in_data[2]`` through an ``sg13g2_buf_1`` driving 0.193 pF into the
head register, with the latches' late mean setting the input's reference.
After the ECO the worst setup paths run from the read pointer through hold
delay cells that the latch paths into the head register asked for, 0.81 ns of
skew between ``read_select[69]`` (4.613 ns) and ``u_beat`` (3.799 ns). The
setup ECO's 57 resizes took setup from -0.324 to -0.014 ns, at the skid entry
of the output stage.

The hold miss is one endpoint, ``stage_data[45]``, -0.159 ns at fast. The
clock-fix stage had repaired it to +0.001 ns, and the electrical stage's
``sg13g2_buf_4`` on ``in_data[45]``'s input buffer (``input24465``, over its
capacitance limit) sped the path up again. No stage after it repairs hold.

Sign-off of the slice
---------------------

``signoff run signoff/dcmp_slice.toml --record`` on the slice of run 42 took
6,091 s, 6,064 s of it in the DRC check, beside the top's flow::

   SIGNOFF FAIL dcmp_slice (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42
     - Run 38 (36-word slice)
   * - Setup slack at slow
     - +0.076 ns
     - +0.070 ns
   * - Hold slack
     - -0.162 ns (``in_data[45]`` to ``stage_data[45]``)
     - +0.007 ns
   * - Port skew
     - 0.424 ns
     -
   * - Clock latency, slow
     - 4.219 ns
     -
   * - Clock slew at typical
     - 237 ps (word latch ``GATE`` pins)
     -
   * - Cell area
     - 970,347 um2
     - 964,687 um2
   * - Utilization (sign-off)
     - 67.6%
     - 67.3%
   * - Power
     - 24.71 mW
     - 23.40 mW

Every other check passes, among them ``rtl``, ``structure``, ``equiv``,
``gatesim``, ``parasitics``, ``power``, ``ir``, ``drc`` and ``lvs``, which the
run of commit 348118b could not read. The port skew that failed there
(2.038 ns at slow) is met at every corner.

The top
-------

The top's tree stage balanced its core registers to the slice's view
(``max_clock_tree_path`` 4.277 ns at slow) and spread them from 5.703 to
7.457 ns at slow (1.754 ns), with the deaggregator's ``send_data`` registers,
behind their own clock gate, earliest at 5.70 to 5.78 ns. Release 1.3's top,
balanced to 2.74 ns, spread 0.56 ns.

.. list-table:: ``build/dcmp_top/reports/stages.txt``, with the top's flow constraints (ns)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold slow
     - Hold fast
   * - 5_cts
     - -0.459
     - -7.344
     - +0.019
     - +0.035
   * - 6_2_global_route_repair
     - -0.710
     - -5.559
     - +0.195
     - -0.012
   * - 6_3_extracted
     - -0.622
     - -5.338
     - -0.051
     - -0.099
   * - 6_eco
     - -0.605
     - -5.222
     - +0.164
     - -0.006

After the ECO the worst setup paths are the core reset synchronizer's
recovery (-0.53 ns) and the paths into the slices' ``rst_core_n`` and
``test_scan_in`` pins (-0.61 and -0.52 ns), each from a register clocked about
4.6 ns after the slice's clock pin. The counters of the register file read
-1.10 ns after global routing, behind hold delay cells that the tree's skew
asked for.

What did not run or is not met
------------------------------

The slice misses hold at one endpoint and the clock slew at the word latches.
The electrical stage needs a hold repair after its buffers, or a hold ECO
stage after the setup ECO, and the word entries' plain trees need stronger or
more leaves. The utilization of 68% stays over the 56% target. The top's
layout did not finish, and neither its sign-off nor ``make flow-timing``,
``make handoff`` or the project's checks ran. Its tree needs the slices held
out of the tree builder, or a slice latency near release 1.3's. The slice's
figures of this run are in ``runs/signoff.csv``; its top rows are still run
37's.
