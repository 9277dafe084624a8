Latch queue of the slice (run 40)
=================================

Run 40 is ``make -j2 signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` in one
clean clone with an empty build folder, moved forward commit by commit, from
286589d to bbd45ef, as the slice's queue changed. Each commit changed the RTL
of the slice, its clock tree settings or its placement, and the slice's
stages from the first one that it changed ran again. No attempt reached
detailed routing, and the top was synthesized but not laid out.

Cause
-----

The queue holds 96 words of 128 bits. As scan flops with their enables and tie
cells it would not fit the slice's frozen outline, so its 95 entries are rows
of ``sg13g2_dlhq_1`` latches, each behind a clock gate. Synthesis of the first
form (commit 286589d) gave 836,674 um2 against 684,548 um2 for the 36 flop
words, and the floorplan's own estimate left the slice near its old size. The
clock tree then cost far more than planned: each entry is a gated net of 128
latch sinks, and placement spreads those latches over the whole queue.

Attempts
--------

Figures are the flow's stage reports at slow (setup) and fast (hold), with
placement parasitics. Utilization is the placed area over the core after the
stage.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 10 26

   * - Commit
     - Change
     - After placement
     - After the clock-tree stage
     - Hold (fast)
     - Outcome
   * - 286589d
     - Word latches open in the low phase, behind gates on one shared clock
       inverter
     - -0.124 ns, 64%
     - -2.841 ns, TNS -750.0 ns
     - -1.147 ns
     - Register latency at slow from 2.22 to 7.42 ns (mean 5.79 ns). Stopped.
   * - 08286ba
     - An inverter in each entry
     - not kept
     - not reached
     -
     - The tree builder took no latch behind an inverter as a sink (none of
       the 95 word nets in its CTS-0010 list), latency 2.42 to 5.67 ns.
       Stopped.
   * - f975eed
     - Gates on the core clock, entries open in the high phase, a shared
       low-phase hold latch (``hold_latch``)
     - -0.291 ns
     - -0.476 ns, TNS -5.4 ns
     - +0.036 ns
     - All 129 gated nets got trees, latency 3.33 to 4.12 ns. The worst path
       ran from the binary read pointer's low bit through twelve buffers
       (4.3 ns) to the head register. Stopped.
   * - e9a979c
     - One-hot read pointer
     - not kept
     - -1.433 ns, TNS -152.2 ns
     - +0.019 ns
     - Worst: ``out_ready`` into the output stage, and a chain of 46
       sg13g2_buf_1 left by the setup repair before ``head_valid``. Stopped.
   * - 5598ab4
     - One-hot write pointer
     - -0.039 ns, 63%
     - -0.404 ns, 77%
     - -0.260 ns
     - 6,670 tree buffers, 6,557 of them sg13g2_buf_16, about 296,000 um2.
       Global routing needed its overflow iterations. Stopped.
   * - 351d1d3
     - 8-fold trunks and 4-fold leaves, as at the top
     - not kept
     - -0.042 ns, 72%
     - -0.166 ns
     - Global routing failed (GRT-0116), below.
   * - 71cec99
     - Leaf clusters up to 200 um
     - not kept
     - -0.378 ns, 72%
     - +0.030 ns
     - Tree unchanged in size: 6,589 buffers, 186,398 um2, about 55 for each
       word entry. Stopped in global routing.
   * - a22dd1e
     - A gate for each 8 bits of an entry
     - -0.010 ns, 66%
     - -0.180 ns, 78%
     - +0.010 ns
     - The tree builder gave each gated net of 8 latches an H-tree of its
       own. Undone in 052daa3.
   * - 6afe944
     - The 95 entries held as rows of 128 latches during global placement,
       in two halves west of the macros
     - -0.593 ns, 67%
     - -0.866 ns, 74%
     - +0.034 ns
     - Each bit's write and read nets now spanned the store: 6,700 more
       buffers after placement, and the read path from ``read_select`` into
       the head register missed. Undone in 77667e3.
   * - bbd45ef
     - The word entries' gates held out of the tree builder, hung 1.0 ns
       ahead of the registers' mean, their latches on plain trees of 16
       sg13g2_buf_4 under three sg13g2_buf_8
     - -0.039 ns, 63%
     - -0.302 ns, 67%
     - -0.151 ns
     - 1,900 tree buffers for the 95 gates. Global routing ended without
       overflow, and detailed routing with no violation and no antenna
       fault, below. Stopped in the electrical ECO stage.

Global routing of commit 351d1d3 (one gate an entry, every gated net left to
the tree builder)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          149518        103528           69.24%             1 /  3 / 89
   Metal3          278419        229833           82.55%            20 /  1 / 1257
   Metal4          364536        180435           49.50%             3 / 14 / 663
   Metal5          471810        307265           65.12%            14 /  2 / 2151
   Total          1264283        821061           64.94%            38 / 20 / 4160
   [INFO GRT-0018] Total wirelength: 7504596 um
   [ERROR GRT-0116] Global routing finished with congestion.

Global routing of commit bbd45ef (the word gates held out of the tree
builder), then its repair, detailed routing (2,256 s for the stage) and
extraction::

   Total          1264283        698583           55.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6211015 um
   6_1_global_route   WNS  -0.707 ns  TNS  -71.930 ns  hold WNS slow  -0.300 fast  -0.150 ns
   6_2_global_route_repair WNS  -0.101 ns  TNS   -5.587 ns  hold WNS slow   0.100 fast   0.051 ns
   [INFO DRT-0199]   Number of violations = 0.
   6_3_extracted      WNS  -0.945 ns  TNS  -34.078 ns  hold WNS slow  -0.980 fast  -0.326 ns

Once extracted, the worst setup path runs from ``u_input.read_select[55]_reg``
(clock at 4.744 ns) into ``u_input.u_beat.q[73]_reg`` (clock at 3.378 ns), so
1.37 ns of it is skew between two ungated registers. The worst hold at slow is
at the ``stage_data`` registers' inputs from the west ports, whose budgets
start at the registers' mean, 4.601 ns with the late latches.

Run 41
------

Run 41 is ``make build/dcmp_slice/6_route.odb NUM_THREADS=6`` in a clean clone
of commit 71c8ef4, where the word gates lead the registers by 2.0 ns. It runs
at 6 threads beside run 40 and the CI run, so its databases differ from those
of the flow's 8 threads. The registers' mean clock arrival at slow is 3.798 ns
with the latches, against 3.765 ns without them::

   clk_core  slow  registers 14845  latency min  3.002 mean  3.798 max  4.680 ns  spread  1.679 ns
   5_cts              WNS   0.000 ns  TNS    0.000 ns  hold WNS slow   0.075 fast  -0.009 ns
   6_1_global_route   WNS  -0.965 ns  TNS  -59.570 ns  hold WNS slow  -0.546 fast  -0.234 ns
   6_2_global_route_repair WNS   0.000 ns  TNS    0.000 ns  hold WNS slow   0.129 fast   0.040 ns

The slice filled 68% of its core after the clock-tree stage, and global
routing ended without overflow on 6.21 m of wire. Detailed routing ended
without violation or antenna fault (2,275 s for the stage), at 68% of the
core. The electrical ECO stage then extracted the routes::

   6_3_extracted      WNS  -0.984 ns  TNS  -34.253 ns  hold WNS slow  -0.993 fast  -0.410 ns

The worst setup path runs from ``u_input.read_select[83]_reg`` (clock at
4.863 ns) into ``u_input.u_beat.q[82]_reg`` (clock at 3.782 ns), and the
output ports ``in_ready`` (-0.91 ns) and ``out_valid`` (-0.77 ns) miss their
budgets. The worst hold at slow is at ``u_input.stage_data[116]_reg`` from
``in_data[116]``, a register clocked at 4.980 ns. These misses come from the
skew among the ungated and gated registers, not from the word latches.

The electrical ECO stage (``make build/dcmp_slice/6_eco.odb NUM_THREADS=6``
in the same clone) then repaired on the extracted routes, with its setup
margin of 0.20 ns::

   0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -1.724 | -72.9 | -58.6 | 8210 | u_input.u_beat.q\[48\]_reg/D
   final | 47 | 739 | 145 | 0 | 18 | +0.3% | -0.812 | -17.2 | -2.0 | 3744 | ctl_suppressed
   [INFO RSZ-0032] Inserted 3500 hold buffers.

Hold was repaired to +0.050 ns with 3,500 hold buffers (3.6% more area), and
setup was left at -0.812 ns against the margin, at the ``ctl_suppressed``
output. The stage was routing every net again when the session ended, so its
final figures are not known.

Where the latches lie
---------------------

On the clock-tree database of commit 71cec99, the 95 latches of one bit stand
within about 195 x 75 um, and the 128 latches of one entry spread over about
1,800 x 363 um (10% to 90% of each). On that of commit 351d1d3, with the
same RTL and another leaf cluster size, all word latches lie in the western
2,400 um of the slice, beside the unpacker, with the four SRAMs east of them.
Placement therefore lays the store out by bit, and every entry's gated net
spans the whole store. The tree builder gives each gated net an H-tree of its
own, about 55 buffers for 128 sinks, whatever the leaf cluster size, because
no two latches of an entry are close.

What follows for the next run
-----------------------------

- The word entries' clocks route: with the gates held out of the tree
  builder, the slice fills 67% to 68% of its core and global routing ends
  without overflow. The lead of 2.0 ns brings the registers' mean back to
  about its value without the latches (3.798 ns against 3.765 ns at slow).
- The misses after extraction are skew among the ordinary registers,
  about 1.1 ns between the read pointer and the head register, and the
  input stage clocked late against its ports. The ECO stages repair such
  paths on the routed database, and the next run takes the slice through
  them at the flow's 8 threads from a clean checkout of the main branch.
- The port paths depend on the latches' latency through the registers'
  mean, so a change of the lead or of the word entries' trees is judged at
  the clock-tree stage by the stage's latency report before routing.

What did not run
----------------

No attempt reached the ECO stages, sign-off or the project's checks, and the
top was not laid out. Run 41 ran at 6 threads, so its databases are not those
that ``make`` builds at the flow's 8. The last finished layout is run 38's
(``runs/grid_eco.rst``), of the 36-word design.
