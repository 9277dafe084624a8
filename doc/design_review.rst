Design review
=============

The plan was reviewed against the requirements before design work began.
The review read it for ordinary operation, for limits, errors and mode changes,
and against its budgets, worked concrete cases through it by arithmetic, and
kept only faults that a case shows. The plan was then fixed. A second review of
the fixed plan gave the five cases in the second table. The slice's latch
queue, which changed the architecture after release 1.3, was reviewed the same
way, and its cases are in the last table.

Each row gives the failing case, its severity, the fix as built in this project
and the run or check that covers it. A bench run is named as the top's or the
slice's run of that name. Every bench run named here exists. Those of the
sign-off bench check pass on the RTL, 10 of 10 runs in the slice's testbench
and 12 of 12 in the top's. The top's ``queue_orders`` run
(``tests/queue_orders/run.sh``) is not one of the sign-off bench's runs. It
runs in ``make ci`` and fails on any dropped frame. A check marked (not yet
run) exists but has not been run on this design, and a row marked open has
nothing that covers it. Results on a routed database name the run in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix as built
     - Covered by
   * - R1
     - serious
     - With channels 0 to 7 on slice 0 and frames in channel order, slice 0
       gets 8 frames in 640 ns but needs 2.18 us to decode them, so its
       one-frame buffer blocks the deaggregator, the other slices starve and the
       16-entry FIFO overflows within the first firing.
     - Striped map at reset (slice = channel mod 4), a queue of 36 words and
       16 headers in each slice (24 and 8 before the repair below) with
       credits in the deaggregator, a frame for a
       full queue dropped and counted in ``QUEUE_DROP``, and a link FIFO of 32
       entries. The plan derives these sizes from the probe's frame order.
     - Top ``realtime`` (periods of 32 back-to-back frames at several codeword
       lengths, drop counters zero). Top ``ready_stall`` (one ``bf_ready``
       held low, the other slices keep their rate and ``QUEUE_DROP`` counts
       the drops).
   * - R2
     - serious
     - An escape pair, or a gap of one or three cycles between segments of the
       two channels of one macro, makes a read meet the previous word's write
       on the single port, so the read returns the written word or the write
       is lost until the next key firing.
     - Reads take the port, and a blocked write waits one cycle in the macro's
       one-word holding register. With the 40-bit window an escape pair no
       longer slows the unpacker, but gaps between segments still meet this
       case. A read that overtakes the write of its own word takes the word
       from the last two words written.
     - Slice ``escapes`` and ``macro_gaps`` (gaps of 0 to 12 cycles), top
       ``escapes`` (line depth 8, each firing reading the words just
       written), each checking the next firing against the model.
   * - R3
     - moderate
     - Word w is captured one cycle after its read and its second pair adds
       three cycles later, but the next read recaptures in between, so samples
       2 and 3 of every word are predicted from the wrong word.
     - The read of the next word is issued in the cycle that decodes the
       second pair of the current one, and its capture register loads two
       cycles later, after that pair's add. Pairs never straddle words,
       because the unpacker emits only whole pairs at even depths and every
       segment starts at a multiple of 4.
     - Slice ``multiword``, every multi-word segment compared with the model.
       Sign-off gate-level simulation of the slice's final netlist (run 8).
   * - R4
     - serious
     - A bit error in a header's length field, or a loss of lane lock
       mid-frame, leaves the framer counting from a wrong word, and at full
       link rate with no idle words every later frame fails its CRC and all 32
       lines go invalid.
     - Sync code and CRC-8 in the header. After a CRC-32 failure, a header
       failure or a change of lock the framer hunts word by word, and a frame
       in flight at loss of lock is dropped.
     - Top ``errors`` (header bit error and loss of lock mid-frame at full
       link rate, only the damaged frames' channels invalidated, framing back
       within one frame).
   * - R5
     - serious
     - A core reset alone leaves the link side's write pointer ahead of a
       cleared read pointer, so stale mid-frame words are parsed as a header.
       A link reset alone cuts a frame that the deaggregator is sending, and
       the next frame for that slice is decoded as the cut frame's channel.
     - Each domain's reset clears the other side of the FIFO through a
       synchronized request, applied as a synchronous clear and acknowledged,
       and both sides leave the clear together. After a link reset the core
       side finishes the frame it is sending before it clears, so no frame
       reaches a slice cut short. The first entry of each frame is marked.
     - Top ``reset_link`` and ``reset_core`` (each reset alone in mid-traffic,
       and an access in the first cycle after it ends), slice ``reset``.
   * - R6
     - serious
     - In shift mode a 0 shifted into a reset synchronizer's second stage
       resets its whole domain, the slices included, in the middle of the
       shift.
     - The reset synchronizer passes the reset pin straight through while
       ``test_mode`` is 1, and shift mode holds all three resets high.
     - Scan shift simulation through all 16 chains
       (``tests/scan_shift/run.sh``). Sign-off crossings of the top in
       ``func`` and ``bist``, which shift is not searched for. The floorplan check
       finds every chain stitched from its ``test_scan_in`` to its
       ``test_scan_out`` port at both levels.
   * - R7
     - serious
     - A key firing of channel 5 loses its frame at depths 320 to 383, the rest
       of the firing reaches the line depth and sets the single line-valid bit,
       so later firings are decoded against stale samples and sent as valid.
       The invalidation also travelled outside the segment stream, out of order
       with the frames.
     - A key-intact bit beside line-valid. Line-valid is set only when a key
       firing reaches the line depth with no frame lost. The break travels in
       the segment header, in order with the frames.
     - Slice ``validity``, top ``key_loss`` (a frame dropped in the middle of a
       key firing, the channel suppressed until the next intact key firing).
   * - R8
     - moderate
     - Entering BIST during traffic accesses a macro in the cycle before or
       after ``A_BIST_EN`` changes, which the datasheet forbids, and after BIST
       the line-valid bits survive over arrays that March C- left at zero.
     - Frames dropped and counted in ``BIST_DROP`` while ``test_mbist_en`` is
       high, macro enables low for one cycle around each change of
       ``A_BIST_EN``, and the line bits cleared on entry.
     - Top ``mbist`` (BIST entered mid-traffic, left and traffic resumed),
       slice ``bist``. Memory BIST on the final netlist of the whole block
       (``tests/netlist_bist/run.sh``).
   * - R9
     - serious
     - With a whole-frame input queue the longest input-to-output latency
       counts queueing, so word 7 of a frame of 16-bit codewords leaves about
       30 cycles after entering, against the limit of 7.
     - Latency counts from the cycle in which a segment's header beat is
       accepted by an idle slice to its first output beat. Only the slice's
       ``latency`` run prints it, and the top has no latency goal.
     - Slice ``latency`` (``bench_slice_latency_cycles`` at most 7, reads
       6).
   * - R10
     - serious
     - The link brings 68 bits a core cycle, which leaves 6 bits a codeword for
       four slices at two samples a cycle, so a throughput run with 16-bit
       codewords shows about 0.95 samples a cycle a slice and the
       maximal-toggle workload about 0.77.
     - The link bound is stated. The workload run sends periods faster than
       real time with codewords of 6 bits or less, so every slice stays
       backlogged. The maximal-toggle run is separate and sizes the grid with
       the BIST run.
     - Top and slice ``workload`` (``bench_samples_per_cycle`` at least 2.0,
       reads 2.00 at both levels). Top ``maxtoggle`` and ``mbist`` give the
       activity for the grid analysis (``tests/grid/run.sh``), in which
       BIST is the peak.
   * - R11
     - moderate
     - The plan read 0.85 ns of SRAM input hold at slow, but ``A_DIN`` and
       ``A_BM`` need about 1.05 ns, which takes two delay cells a pin, about
       1,200 cells a slice in the macro band, outside the area estimate.
     - The macros are clocked about 0.8 ns ahead of the registers around them.
       Failing that, two delay cells a pin are budgeted.
     - Sign-off hold at slow and fast in every mode on the slice (runs 6
       and 8). Clock latency at the macro pins from the partition report
       (``flow/partition_report.tcl``).
   * - R12
     - moderate
     - The area estimate left out scan, the clock tree, repair and hold
       buffers, so at the first outline the slice came to about 60% and the
       top to about 71%.
     - The floorplan scripts derive each outline from the synthesized netlist,
       adding the exact area of the scan flops and tie cells and the growth to
       the routed design. The first 12% allowance gave 59.9% and 66.1% once
       routed (runs 6 and 7), so the allowance is the measured 28% and the
       outline fixed at RTL freeze follows from it.
     - The floorplan check, which projects each stage's cells to the routed
       design, and the partition report on the routed databases
       (``flow/partition_report.tcl``).
   * - R13
     - moderate
     - The SRAM Liberty already carries 68.9 pJ a read and 80.0 pJ a write, so
       adding the datasheet's 91.4 uW/MHz per instance counts the macros twice
       and charges idle macros.
     - Macro power comes from the Liberty tables and the workload's activity
       only, about 140 mW for the macros in BIST.
     - The project's grid analysis of both sizing runs at 1.25 times the
       peak (``tests/grid/run.sh``), and the sign-off power and drop checks
       on the maximal-toggle run.
   * - R14
     - moderate
     - Publishing a frame moves the FIFO's write pointer by up to 11 entries at
       once, so a Gray pointer changes several bits in one step and a
       synchronizer can capture a value that was never written.
     - The published pointer crosses as a held bus behind a synchronized
       toggle.
     - Sign-off crossings with the qualified scheme. Top
       ``realtime`` and ``workload``, frames of every length at the real clock
       ratio.

Three fixes differ from the plan's as reviewed. In R3 the plan let pairs
straddle two words through an operand register of two words, and here the
unpacker emits whole pairs at even depths only, so a pair never straddles and a
capture register of one word per macro is enough. In R5 the plan sent a cut
frame to the slice with an abort flag, and here the core side finishes the
frame in flight before it clears, so no abort flag exists. R9 and R10 stand as
the plan stated them. The specification fixes the start of R9's count at the
cycle in which the header beat is accepted. With the 40-bit window the slice's
rate in R10 no longer depends on the codeword length, and only the link's feed
does.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix as built
     - Covered by
   * - S1
     - serious
     - With a 32-bit window, two escapes do not fit. A slice whose eight
       channels send only 20-bit escapes, while the other 24 channels send
       7-bit codewords (392 of 400 link words a period, so the link carries
       it), decodes one sample a cycle and needs 512 cycles a period against
       376. Its queue fills and good frames are dropped.
     - A 40-bit window, into which any two codewords fit, so every cycle
       decodes a pair and eight frames take 256 cycles.
     - Top ``realtime``, uneven load.
   * - S2
     - moderate
     - The plan withheld a channel's samples until its whole key firing had
       arrived, so the key firing that restores a line never reached the
       beamformer, although its samples do not depend on the stored line.
     - Key segments are always sent. Line-valid gates only predicted
       segments.
     - Slice ``validity``, top ``key_loss`` and ``reset_core``.
   * - S3
     - serious
     - When only one codeword fits the window, a cycle decodes a single
       sample, and the output beat of two samples had no way to carry it.
     - Every beat carries depths d and d+1 with d even, and the unpacker
       decodes whole pairs only, which the 40-bit window always allows.
     - Slice ``escapes`` and ``multiword``, top ``escapes``.
   * - S4
     - serious
     - A reset of one domain cleared FIFO flops asynchronously while the other
       domain was sampling them, so that side could capture a metastable or
       half-cleared pointer in mid-traffic.
     - The other domain's side is cleared by a request through a synchronizer,
       applied as a synchronous clear and acknowledged before both sides leave
       the clear together.
     - Top ``reset_link`` and ``reset_core``. Sign-off crossings.
   * - S5
     - serious
     - After a long link outage the 8-bit firing number can wrap, so a frame
       sent after the outage can follow the last frame seen before it, and a
       line that missed many firings passes the continuity check as valid.
     - The first frame after a link reset or a loss of lock carries a resync
       flag, and the deaggregator then treats every channel as broken.
     - Top ``key_loss`` (outage case) and ``errors`` (loss of lock).

Line depth ECO
--------------

These items come from the request for the functional ECO on release 1.2, in
which ``LINE_DEPTH`` refuses a depth that the slices cannot use and
``STATUS.DEPTH_REFUSED`` records the refusal. The ECO changed only the routed
top, so each fix was part of the ECO's flow rather than of the RTL. The design
now carries the refusal in its RTL and the top is laid out from it. The ECO's
files are kept in ``eco/`` (``eco/README.rst``) and run at commit 9b1dbdd,
where the paths below stand without the leading ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix as built
     - Covered by
   * - E1
     - serious
     - The refusal sits on the enable of the clock gate that loads
       ``LINE_DEPTH``, so no flop's D input changes, and copying D cones
       alone leaves 1,028 stored.
     - ``flow/eco_cones.py`` compares every sequential input of the two
       synthesized netlists by function, clock gate enables, flop reset and
       clock pins, macro inputs and outputs included, and the ECO copies the
       new cone of each one that changed.
     - Plan lines of run 33 (the gate enable
       ``u_reg_file.u_depth_gate.u_cell/GATE`` is found). Top ``registers``
       run of the ECO's bench (1,028 refused). Sign-off ``equiv`` on the ECO
       netlist against the patched synthesis.
   * - E2
     - serious
     - New scan links and read cones from a fresh synthesis get no hold or
       slew repair, with the top's hold margin at +0.035 ns at fast.
     - The planning session repairs slew, capacitance and hold of the new
       nets only, with every start cell and net kept from the repair and the
       test pins free, as the ECO stage does.
     - Sign-off ``slack`` and ``electrical`` in all three modes at both
       corners, and flat timing, on run 33's ECO database.
   * - E3
     - serious
     - The bounds for removed cells and rerouted nets cannot be read off the
       patch, because repair buffers and the router's moved neighbours are
       not in it.
     - The planning session makes the whole change on the start database and
       writes the goals and frozen exceptions
       (``signoff/dcmp_top_eco.frozen.toml``). ``make eco-goals`` fails when
       the committed file is not the plan's.
     - ``goals`` and ``frozen`` of the ECO's sign-off in run 33.
   * - E4
     - serious
     - A patched bench reading release 1.2's cases makes either the release
       bench fail or the planted faults pass.
     - The ECO's cases are in ``tests/cases/top_eco/``, which only the
       patched bench reads. Release 1.2's bench and cases are unchanged.
     - CI's function checks of both top configurations, and the ECO's two
       planted faults.
   * - E5
     - serious
     - The new flop changes chain 2's length and order, and a flop left off
       the chains breaks full scan.
     - The new flop is a scan flop, stitched into chain 2 between two
       neighbours on the same leaf of the core clock. The integration notes
       give the chain's new length and the flop's place in it.
     - Scan shift through all 16 chains of the ECO netlist in run 33.
   * - E6
     - minor
     - The ECO and clock-fix stages route every signal net again, which
       would move nets that the ECO does not touch.
     - The apply session routes only the changed nets, in the global
       router's incremental mode as the setup ECO stage does, and counts and
       names the nets that the detailed router moved besides them.
     - ``nets_rerouted`` goal of run 33, and the list in
       ``runs/line_depth_eco.rst``.
   * - E7
     - minor
     - A new clock gate or leaf buffer fails a clock tree that is kept but
       for its sinks.
     - The new flop joins an existing leaf with room for a sink, and the
       frozen check names it as the tree's one new sink. No clock cell is
       added.
     - ``frozen`` of the ECO's sign-off in run 33.
   * - E8
     - minor
     - Nothing checks that the slice and the start database are release
       1.2's.
     - ``flow/eco_sources.sh`` refuses a patch that touches ``rtl/slice`` or
       ``rtl/common``, and ``make eco-release-check`` compares the slice's
       GDS, abstract and Liberty views and the start database with release
       1.2's checksums in ``eco/release-1.2.sha256``.
     - ``make ci-eco-sources`` in CI, and the release check in run 33.

Repair of release 1.3
---------------------

These items come from faults found in release 1.3. The repair changes the
RTL of both levels, and both are laid out again. Q1 and Q2 change the
buffering, so the plan's buffer sizing is derived again for them. Q3 to Q5
are orders of the same traffic that the first repair's queue of 36 words did
not hold. The slice's input queue of 96 words in latches holds them, and its
own review follows in Latch queue.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix as built
     - Covered by
   * - Q1
     - serious
     - Striped map, periods of 396 words (escapes late on slice 2) followed
       by the worst mix at P = 13: a slice's frames of two periods meet, and
       6 frames in 12 pairs of periods are dropped for queue room.
     - The slice's queue holds 96 words and 16 headers (36 words in the first
       repair), and the deaggregator's credits start there.
     - Top ``realtime`` (after its ten periods, every frame required and ``QUEUE_DROP`` read as 0).
   * - Q2
     - serious
     - Channel c on slice c div 8 and equal codewords of 9 or 10 bits: each
       slice's eight frames arrive back to back and the eighth finds the
       queue full, 48 of 384 frames dropped.
     - As Q1. The plan derives 29 words for equal codewords under any map,
       30 held whole.
     - Top ``realtime`` (at its end, under that map).
   * - Q3
     - serious
     - Order B of the plan's buffer sizing (channel c on slice c div 8, the
       shortest frames of slice 3 late in one period, its frames of P = 20
       early in the next): slice 3 needs 80 words, and with the first
       repair's 36-word queue 30 frames in 12 periods are dropped, each
       breaking its channel.
     - Fixed by the 96-word latch store (Latch queue). The plan's worst order
       found needs 90 words and 14 headers held whole.
     - Top ``queue_orders``, order B (``QUEUE_DROP`` 0 on commits 8189990,
       e9a979c, 5598ab4 and a22dd1e). ``model/queue_sizing.py``.
   * - Q4
     - serious
     - Order A of the buffer sizing (striped map, periods alternating between
       399 words with slice 2 at P = 1 and 172 words with channels 18, 22, 26
       and 30 at P = 20): slice 2 needs 37 words, and with the 36-word queue
       6 frames in 12 periods are dropped.
     - Fixed by the 96-word latch store (Latch queue).
     - Top ``queue_orders``, order A. ``model/queue_sizing.py``.
   * - Q5
     - serious
     - Order C of the buffer sizing (channel c on slice c div 8, channels
       8b + 3 to 8b + 7 at P = 20 and all others at P = 1 in every period,
       b = 1, 2 or 3): slice b needs 48 words, and with the 36-word queue 24
       frames in 12 periods are dropped for each b.
     - Fixed by the 96-word latch store (Latch queue).
     - Top ``queue_orders``, order C for b = 1, 2 and 3.
       ``model/queue_sizing.py``.
   * - L1
     - serious
     - 256 firings of one channel fail their CRC-32, and the next non-key
       firings are delivered against a line 256 firings old, because an
       8-bit firing number cannot tell 256 lost firings from none.
     - The link side keeps a lost bit per channel, set by a frame lost with a
       valid header (CRC-32 failure, no room, loss of lock), and the next
       frame of the channel carries it as a lost flag that breaks the
       channel.
     - Top ``errors`` (channel 21, then three predicted firings that must be absent).
   * - L2
     - serious
     - 256 firings of one channel are dropped for queue room while its
       slice's ``bf_ready`` is low, with the same result as L1.
     - The deaggregator keeps a broken bit per channel, set by a frame
       dropped for BIST or queue room and cleared by a frame sent.
     - Top ``ready_stall`` (channel 9, the same check).
   * - L3
     - moderate
     - A header failure in step loses a frame whose channel is unknown.
     - The failure sets the resync flag pending, which breaks every channel.
     - Top ``errors`` and ``registers``.
   * - L4
     - serious
     - After a CRC-32 failure the framer hunts, and a frame whose header
       fails its CRC-8 then is skipped without a count or a mark. 256 such
       losses of one channel let its next non-key firings through against a
       line 256 firings old.
     - Every stray word (neither idle nor a valid header), in step or
       hunting, sets the resync flag pending, which breaks every channel.
       Only a stray word in step counts in ``HEADER_FAIL``.
     - Top ``errors`` (channel 3, 256 frames skipped while hunting, then
       three predicted firings that must be absent).
   * - A1
     - serious
     - A write whose response the core raised just before ``rst_core_n``
       falls gets ``reg_ack`` while the core is in reset.
     - A copy of the core reset in the register domain, asserted with
       ``rst_core_n`` and released by two ``clk_reg`` flops, holds off the
       acknowledge, which is now a flop. A request not acknowledged is
       performed after the reset.
     - Top ``reset_core`` (eight writes cut by a core reset 127 to 155 ns after the request), and the testbench's check on every run that
       ``reg_ack`` never rises while ``rst_core_n`` is low.
   * - H1
     - moderate
     - The hand-off SDC check matched only lines that begin with
       ``Warning``, and OpenROAD writes ``[WARNING STA-0366]``, so an SDC
       naming a missing port passed.
     - The check captures the read through the logger and fails on either
       form, and on a capture that holds nothing.
     - ``make ci-handoff-sdc`` in CI (a missing port fails the check).
   * - F1
     - serious
     - ``rst_link_n`` falls about 2.6 ns before the ``clk_core`` edge that
       captures the publication of pointer 6, while the core reads at
       pointer 60 a frame of P = 20 that crosses the pointers' wrap (57 to 3).
       The capture takes the cleared ``publish_hold`` (0), the read stops at
       pointer 0 inside the frame, ``read_boundary`` never rises, and the link
       side stays in its clear and drops every later frame until a core reset.
     - The core takes a captured pointer three core cycles after the capture,
       and only if the synchronized ``link_settled`` has shown no link reset
       and the core has not cleared since. That synchronizer shows a reset
       that came before the capture within two cycles, even when it resolves
       late. No other crossing of the link FIFO lets one domain act on a value
       that the other domain's reset has cleared. The Gray read pointer is held
       through a core reset and cleared with the acknowledge, the publication
       toggle's synchronizer and ``publish_seen`` are kept out of the core
       reset, the link side leaves its release on a new ``core_running`` level
       instead of the fall of ``core_ack``, and the link side's pointers clear
       on the clock, so that a reset edge cannot move the entry write select.
     - Top ``reset_publish`` (``rst_link_n`` falls at each ``clk_core`` phase
       around the capture of a publication while the frame being read
       crosses the wrap), which runs beside ``scan_capture`` in the sign-off
       mutant and coverage checks. Sign-off crossings of run 43's top, with
       ``u_fifo.core_running`` listed as a synchronizer (11 of 11 items
       passed).

Latch queue
-----------

The repair of release 1.3 replaced the slice's 36-word flop queue with 96
words in latch entries (commits 286589d to f975eed). The changed plan was
reviewed as the first one was, from the requirements and the plan at commit
f975eed alone. The one-hot read and write pointers (commits e9a979c and
5598ab4) came after the review, and the fixes below describe the design of
commit 71c8ef4, whose slice RTL is that of 5598ab4. Row B10 was not found by
the review but by run 40 (``runs/latch_queue_run.rst``), whose slice failed
global routing until the word entries' clocks were built outside the tree
builder. It is kept here because it changes the plan's clock structure for the
store.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix as built
     - Covered by
   * - B1
     - serious
     - The 96-word slice does not fit its frozen core at 56%. Its synthesis
       at f975eed is 151,710 um2 larger than the 36-word slice's, which
       routed at 67.3% of the core, and still at least 55,800 um2 larger once
       scan twins and tie cells are counted, so it would route at about 70%.
       The plan and the specification still gave the freeze's 56.3%.
     - None. The locked die area freezes the outline. The plan gives run
       40's figures and the specification marks its areas as those of the
       first freeze.
     - Not met in run 40: 63% of the core after placement and 68% after
       detailed routing (commit bbd45ef). Listed in ``signoff/pending`` as
       ``utilization_dcmp_slice``.
   * - B2
     - serious
     - The store has no production test. Each slice's 12,160 word latches,
       128 hold latches, 95 clock gates and the 128-bit read of 95 entries
       are neither scanned nor in memory BIST. A stuck-at-0 on entry 17's
       gate enable only changes that entry's contents, which a scan pattern
       does not know, so the plan's claim that scan covers the write decode
       and read selects was wrong.
     - None. The plan states that full scan is not met for the store and
       drops the claim. A March test of the store under ``mbist_en`` through
       the hold latch and the head register is not built.
     - Open.
   * - B3
     - moderate
     - A payload may be longer than its codewords, and the unpacker discards
       the beats that they do not reach one a cycle, so a frame of P = 19 in
       1-bit codewords takes 32 + 9 = 41 cycles. With such frames the search
       needs 88 words taken as decoded and 90 held whole, against the plan's
       81 and 89.
     - The model charges a padded frame 32 + ceil(P/2) - 1 cycles and frees
       its words after its last pair. The worst found is 89 words taken as
       decoded and 90 held whole, within the 96 words.
     - ``model/queue_sizing.py`` (padded searches, and orders A to E
       padded). The queue-order run sends only frames whose codewords fill
       the payload.
   * - B4
     - moderate
     - No run of the queue orders was cited on the write path through the
       hold latch, and orders D and E had never been run.
     - Orders D and E are in the queue-order run, which runs in ``make ci``.
     - Top ``queue_orders``, orders A to E (``QUEUE_DROP`` 0 on commits
       8189990, e9a979c, 5598ab4 and a22dd1e).
   * - B5
     - moderate
     - The specification froze the RTL at 75b1b21 and made any later change
       to ``rtl/`` an ECO, but commits 286589d, 8189990 and f975eed change
       ``rtl/`` directly.
     - The specification says that the repair of release 1.3 froze the RTL
       again (commit 052daa3) and that the latch queue is laid out by a new
       run of both levels, because no metal or placement ECO can add 7,680
       latches to a routed database.
     - ``make signoff`` of both levels, not yet run. Runs 40 and 41 routed
       the slice but did not take it through the ECO stages, and the top was
       not laid out.
   * - B6
     - moderate
     - The plan gave the ``size`` limit as 1.5 times a planned 34,000 cells
       with no source, and requirement 3 estimates the slice at 17,000.
     - The plan cites the slice's locked limits, which set 34,000 cells as
       twice that estimate. No other change was needed.
     - Sign-off ``size`` of the slice. The synthesis of 5598ab4, whose RTL is
       that of 052daa3, has 43,177 cells without buffers against 51,000.
   * - B7
     - minor
     - The plan said that an entry is never read in the cycle in which it
       opens. With a beat in the head register, the store empty and the next
       beat staged in cycle c, the decoder does not take the head beat in c,
       so the staged beat is written to an entry that opens in c+1. The
       decoder takes the head beat in c+1, and the head register loads the
       new one from that entry while it is open.
     - The claim is dropped. The read path is timed from the entry's
       opening, less any time borrowed at the entry, by the usual latch rules
       with no exception.
     - Sign-off timing of the 96-word slice, not yet run. The flow's
       extracted timing of run 40 times the path.
   * - B8
     - minor
     - The plan gave every period 399 words of frames, but only a period with
       the alignment marker, about one in 5.1, is that short. With 400-word
       periods the worst held whole is 90 words, and with padded frames and
       the arrivals spread as well, 90 words and 14 headers.
     - The model searches 400-word periods, padded frames and the spread. The
       plan gives the margins held whole as 6 words and 2 headers.
     - ``model/queue_sizing.py``.
   * - B9
     - minor
     - The area of a latch entry left out the tie cell on its clock gate's
       tied-low scan enable, 95 x 7.26 = 690 um2 a slice.
     - The plan counts it, 3,986 um2 an entry. A reset latch
       (``sg13g2_dlhrq_1``) would save area only with shared tie cells, and
       the slice gives every tied pin its own.
     - Run 40, whose placed slice holds a tie cell for every tied pin (63%
       of the core after placement, commit 5598ab4).
   * - B10
     - serious
     - Each word entry's gated net of 128 latches spans the whole store,
       because placement lays the store out by bit (one entry's latches over
       about 1,800 x 363 um, one bit's over about 195 x 75 um). The tree
       builder gives every entry an H-tree of about 55 buffers, about
       186,000 um2 of tree in all, which fills the slice to 72% of its core
       after the clock-tree stage and stops global routing.
     - The tree stage holds the 95 word gates and their latches out of the
       tree builder, gives each entry's latches a plain tree of 19 buffers
       and the gates a tree of their own from the clock port, and balances
       the latches' mean arrival against the other registers' with a chain
       of buffers at the earlier side's root. The ECO stage balances again
       on the extracted wires, and the clock-fix stage centres the other
       registers on the mean of all register clock pins. Rows by entry,
       held during global placement, only spread the bits' nets instead.
     - Run 42 (commit 96fd1a9): 68% after routing, detailed routing without
       violation, and sign-off's port skew met at every corner. Its word
       latch clock pins read up to 237 ps of slew at typical against 150 ps
       (``signoff/pending``).
