Link decompressor specification
===============================

The link decompressor (``dcmp_top``) restores 32 ultrasound channels for the
delay-and-sum beamformer. The probe-side ASIC sends each channel as Rice-coded
residuals against the previous firing, over four 16-bit lanes at 125 MHz. The
block deskews the lanes, checks a CRC-32 on every frame, moves good frames into
the 117.5 MHz core domain and hands each frame to the slice that owns its
channel. Four identical slices (``dcmp_slice``), eight channels each, decode the
residuals, add the sample of the previous firing at the same depth, write the
result back to SRAM and drive one valid/ready stream of two samples per cycle
toward the beamformer.

This document fixes the link format, the behaviour at the ports and the rules
that the reference model in ``model/`` follows. The port and register tables
are in the interface description.

Link format
-----------

Lanes and alignment markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane carries one 16-bit word in every link cycle in which ``link_valid``
is high. Cycles with ``link_valid`` low carry no word on any lane. After deskew
the four lanes form one 64-bit link word, lane 0 in bits 15:0 and lane 3 in
bits 63:48.

The transmitter sends the alignment marker ``0xC3A5`` on all four lanes in the
same transmit cycle, once every 2,048 words of each lane. The marker takes the
place of a data word and is removed by the receiver, so 2,047 data words lie
between two markers. Between the transmitter and ``link_data`` each lane can be
delayed by 0 to 4 words against the others.

The receiver works as follows.

* While hunting, each lane looks for the marker code. Lock is gained when all
  four lanes have shown the marker and the first and last of these four
  arrivals are at most 4 valid cycles apart. A marker that waits longer than
  that for the other lanes is discarded, and a later marker on the same lane
  replaces an earlier one.
* When locked, the receiver delays each lane so that the markers line up, and
  outputs one link word for every valid cycle, starting with the word after the
  marker.
* Every 2,048 aligned words the aligned word must be the marker on all four
  lanes. It is removed. If any lane lacks it, lock is lost, the ``LOCK_LOSS``
  counter is incremented and the receiver hunts again.
* While locked, a data word that equals the marker code is ordinary data.

After a loss of lock the receiver hunts in the words that follow. The markers
of the period in which lock was lost have all arrived by then, so lock returns
with the markers of the next period, 2,048 words later, and every frame in
between is lost.

Frames
~~~~~~

A frame is one header word, 1 to 20 payload words and one trailer word. Idle
words (all zeros) fill the gaps between frames.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 63:48
     - Sync code
     - ``0xB5E3``
   * - 47:43
     - Channel
     - 0 to 31
   * - 42
     - Key firing
     - 1 for a firing coded against zero
   * - 41:34
     - Firing number
     - increments by one (modulo 256) at each new firing of a channel
   * - 33:24
     - First depth
     - multiple of 4
   * - 23:17
     - Sample count
     - 4 to 64, multiple of 4; first depth plus count at most 1,024
   * - 16:13
     - Rice parameter k
     - 0 to 15
   * - 12:8
     - Payload words
     - 1 to 20
   * - 7:0
     - CRC-8
     - over bits 63:8

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 with an initial value of zero,
no reflection and no final inversion. Bit 63 enters first.

The trailer word carries the CRC-32 in bits 31:0. Bits 63:32 are sent as zero
and are not checked. The CRC-32 is the IEEE 802.3 CRC (reflected, initial value
``0xFFFFFFFF``, final inversion) over the header word and the payload words.
Each word enters as eight bytes, bits 7:0 first, which is the order of a
little-endian byte stream. A frame of P payload words takes P + 2 link words.

Payload and codewords
~~~~~~~~~~~~~~~~~~~~~

The payload is one bit stream. Bit i of the stream is bit (i mod 64) of payload
word (i div 64). Codewords follow each other from bit 0 with no gap. Bits after
the last codeword are sent as zero and are ignored. The payload may be longer
than its codewords need, up to 20 words, and the extra words are ignored as
well. The probe never sends codewords that overrun the payload, and the block's
behaviour for such a frame is not defined.

The residual r of a sample is the sample minus the previous firing's sample at
the same depth, modulo 2^16. In a key firing the previous sample is taken as
zero. Treating r as a signed 16-bit number, it is mapped to m by zigzag:
m = 2r for r >= 0, and m = -2r - 1 for r < 0. With q = m >> k:

* if q < 4, the codeword is q ones, a zero and the k low bits of m, least
  significant bit first, so it is q + 1 + k bits long;
* otherwise the codeword is the escape: four ones and the 16 bits of m, least
  significant bit first, 20 bits in all.

No codeword is longer than 20 bits.

Framing rules
~~~~~~~~~~~~~

The framer is in step or hunting. In step, a word between frames must be an
idle word or a valid header. Any other word counts once in ``HEADER_FAIL`` and
starts a hunt. While hunting the framer tests every word for a valid header and
counts nothing.

A word between frames that is neither idle nor a valid header is a stray word,
whether the framer is in step or hunting. It may be the header of a lost frame
whose channel is unknown, so it sets the resync flag pending (see Link FIFO and
frame commit), which breaks every channel. Stray words in the hunt after a link
reset or a loss of lock change nothing, because the flag is pending already.

A header is valid when its sync code and CRC-8 are right, its sample count is
a multiple of 4 from 4 to 64, its first depth is a multiple of 4, first depth
plus count is at most 1,024, and its payload length is 1 to 20 words.

A frame whose CRC-32 fails is dropped whole, counted in ``CRC_FAIL``, and the
framer hunts. A frame in flight when lock is lost is dropped without another
count, and the framer hunts once lock returns.

Link FIFO and frame commit
--------------------------

The link FIFO has 32 entries of 130 bits: a first-entry flag, a resync flag and
128 bits of data. A frame of P payload words takes 1 + ceil(P/2) entries. The
first entry holds the header word in bits 63:0, the lost flag in bit 64 and
zero in bits 127:65. Each
later entry holds payload words 2j and 2j+1 in bits 63:0 and 127:64, with zero
in bits 127:64 of the last entry when P is odd. The largest frame takes 11
entries.

A frame becomes visible to the core side only when its CRC-32 has passed. A
failed frame rewinds the write pointer. Whether a frame fits is decided when
its header arrives, against the free entries that the link side sees then (its
copy of the read pointer lags the core side by a few link cycles). A frame
that does not fit is dropped whole and the framer stays in step. It is still
checked to its trailer and counts in ``FIFO_OVERFLOW`` only when its CRC-32
passes. A frame that fails its CRC-32 counts in ``CRC_FAIL`` alone.

The link side keeps a lost bit for each channel. It is set when a frame with a
valid header is lost on the link side, because its CRC-32 fails, it does not
fit or lock is lost while it is in flight. The next frame of that channel that
is written carries the bit in its lost flag, and the bit is cleared when a
frame of the channel is committed. A link reset clears every lost bit.

The resync flag is set on the first entry of the first frame written after a
link reset, a loss of lock or a stray word. The deaggregator then treats every
channel as broken before it handles that frame, so that no channel can pass the
continuity check against a frame that was sent before the outage. The flag
stays pending until a frame is committed, so a frame that fails its CRC-32 or
does not fit into the FIFO does not take it.

Deaggregator
------------

The deaggregator reads whole frames from the link FIFO. For each frame it

1. looks up the frame's channel c in the channel map, giving a slice and a
   local channel (reset value: slice = c mod 4, local channel = c div 4);
2. checks continuity against the last frame accepted for c;
3. drops the frame if BIST is active (count ``BIST_DROP``) or else if the
   slice's input queue lacks room for the whole frame (count ``QUEUE_DROP``),
   so a frame is never counted in both;
4. otherwise sends a segment header beat and the frame's payload entries to the
   slice, one beat a cycle, and counts the frame in ``FRAMES``.

A frame follows the last accepted frame of its channel when that frame is known
and either the firing numbers are equal and the first depth equals the end
depth of the last frame, or the firing number is one higher (modulo 256), the
first depth is zero and the last frame ended at the line depth. A frame whose
first depth plus count exceeds the line depth never follows. A frame that does
not follow is sent with its break flag set. After a core reset, or a frame with
the resync flag, no channel has a known last frame. ``CONTINUITY`` counts every
frame read whose channel has a known last frame and that does not follow it,
whether the frame is then sent or dropped for BIST or queue room. A dropped
frame does not update the channel's last frame, and it sets the channel's
broken bit, which is cleared when a frame of the channel is sent and by a core
reset. A frame is sent with its break flag set when it does not follow, when
its lost flag is set, or when its channel's broken bit is set, so every loss
that the block sees breaks its channel whatever the firing numbers. Neither the
lost flag nor the broken bit counts in ``CONTINUITY``. A change of the channel map does not invalidate any
line, so a remapped channel must start again with a key firing.

The deaggregator never waits on one slice. It holds one credit counter of words
and one of headers for each slice, starting at 96 and 16, and takes a whole
frame's credits when it decides to send the frame. The slice returns a credit
for every queue entry that it frees, on ``in_release_word`` one cycle after its
decoder takes a payload beat and on ``in_release_head`` one cycle after it
takes a header. The deaggregator does not use ``in_ready``. The slice lowers
``in_ready`` only in reset, in the first cycle after reset, during BIST (see
Memory BIST), and when all 96 words of its queue are held, which a sender that
keeps to its credits never meets.

.. list-table:: Segment header beat (``in_first`` = 1)
   :header-rows: 1

   * - Bits of ``in_data``
     - Field
   * - 2:0
     - Local channel
   * - 3
     - Key firing
   * - 4
     - Break
   * - 14:5
     - First depth
   * - 21:15
     - Sample count
   * - 25:22
     - Rice parameter k
   * - 30:26
     - Payload words P
   * - 35:31
     - Link channel
   * - 127:36
     - Zero

The header beat is followed by ceil(P/2) payload beats with ``in_first`` = 0.

Slice
-----

Line memory
~~~~~~~~~~~

Each slice holds the previous firing's line of its eight local channels in four
single-port 512x64 SRAMs. Macro m holds local channels 2m and 2m+1. A word holds
four 16-bit samples, depth 4w + i in bits 16i+15:16i. The address is
{local channel bit 0, depth[9:2]}.

Decoding and output
~~~~~~~~~~~~~~~~~~~

The unpacker decodes whole pairs of codewords: the samples at depths d and d+1,
with d even, in one cycle. Its window is 40 bits, so any two codewords fit. Each
sample is the residual plus the stored sample at the same depth (zero in a key
firing), modulo 2^16, and is written back to the line memory.

Every output beat carries the samples of depths d (``out_sample0``) and d+1
(``out_sample1``), the local channel and d. Beats of one segment leave in depth
order, and segments leave in the order in which their header beats arrived.

Line validity
~~~~~~~~~~~~~

Each local channel has a line-valid bit and a key-intact bit. Both are cleared
by a core reset and on entering BIST. At the start of each segment:

* a break clears both bits;
* a key segment at depth 0 then sets key-intact;
* a non-key segment clears key-intact.

A key segment is always sent to the beamformer, because its samples do not
depend on the stored line. A non-key segment is sent only when line-valid is
set, and is otherwise decoded and written back but not sent, and counted in
``SUPPRESSED``. When a key segment ends at the line depth with key-intact still
set, line-valid is set. A channel therefore stays suppressed after any lost
frame until a whole key firing has arrived without loss.

The rules are applied when the decoder takes the segment's header, and the
slice pulses ``ctl_suppressed`` in the next cycle for a segment that it will
not send.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency of a segment is the number of core cycles from the cycle in which
its header beat is accepted by an idle slice to the cycle in which its first
output beat is valid, with ``out_ready`` high. It is at most 7.

With ``out_ready`` high and the input queue never empty, a slice delivers one
beat of two samples in every cycle, including the cycles in which one segment
ends and the next begins. The decoder waits only when the queue holds too few
bits for the next pair, or when the output has no room for a pair that is to be
sent (a suppressed segment is decoded without waiting for the output). Payload
beats that the codewords do not reach are discarded at one beat a cycle, and
the next segment starts after them.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer. A reset of one domain clears the other
domain's side of the link FIFO by a synchronous clear, requested through a
synchronizer and acknowledged before the two sides leave the clear together.
Because of its synchronizer, the link domain takes its first word on the third
rising edge of ``clk_link`` after ``rst_link_n`` rises, and words offered on the
two edges before are lost.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_link_n``
     - Lock is lost and the framer hunts (not counted). The link side of the
       FIFO holds its pointers at zero until the clear handshake completes.
       The core side goes on reading the entries of the frame whose header the
       deaggregator has read, stops before the next header, then clears its
       pointers and acknowledges, which discards every other frame in the
       FIFO. A frame is dropped without a count when its header has arrived
       on all four lanes of ``link_data`` by the sixth rising edge of
       ``clk_link`` after ``rst_link_n`` rises. When the header's last lane
       arrives on the ninth edge or later, the frame is taken once the lanes
       are locked, and on the seventh and eighth edges the outcome depends on
       the phase of the clocks. The first frame taken after the reset carries
       the resync flag. The register port, ``LINE_DEPTH`` and
       ``DEPTH_REFUSED`` are not affected, so a refused write in flight is
       performed and acknowledged as without the reset.
   * - ``rst_core_n``
     - Slices, deaggregator, register file and BIST controller return to their
       reset state, every line is invalid and the core side of the FIFO is
       empty. The link side drops the frame that it is writing once it sees
       the request, 2 to 3 link cycles after ``rst_core_n`` falls, and every
       frame whose header has arrived on all four lanes of ``link_data`` by
       the sixth rising edge of ``clk_link`` after ``rst_core_n`` rises. When
       the header's last lane arrives on the ninth edge or later, the frame
       is taken, and on the seventh and eighth edges the outcome depends on
       the phase of the clocks. None of these drops is counted. Register
       requests wait until the reset ends. ``LINE_DEPTH`` returns to 1,024
       and ``DEPTH_REFUSED`` to 0. A write in flight is
       acknowledged once, but the core performs it before the reset, after
       the reset ends or both, depending on when the reset begins and how long
       it lasts. After a refused write's ``reg_ack``, ``DEPTH_REFUSED``
       therefore reads 1 if the core performed the write after the reset
       ended and 0 otherwise, and ``LINE_DEPTH`` reads 1,024 in both cases.
   * - ``rst_reg_n``
     - A request in flight is abandoned and ``reg_ack`` is low. A request that
       the core domain had already taken is still performed. ``LINE_DEPTH``
       and ``DEPTH_REFUSED`` belong to the core domain and keep their values.
       A refused write that the core had taken therefore still sets
       ``DEPTH_REFUSED``, and one that it had not taken leaves the bit as it
       was. The core performs a request that it has taken within three core
       cycles, well before the register reset ends, so a ``STATUS`` read
       after the reset shows which of the two happened.

The FIFO's storage has no reset. Entries left behind by a clear are never read,
because both pointers restart at zero.

No port accepts a transfer while the logic behind it is in reset: ``in_ready``
and ``bf_valid`` are low during a core reset, and ``reg_ack`` does not rise while
the core domain is in reset. ``in_ready`` stays low in the first cycle after a
core reset as well.

Register port
-------------

With both clocks running, ``reg_ack`` rises on the fifth rising edge of
``clk_reg`` after the edge that raises ``reg_req`` (about 200 ns), and falls on
the second edge after the one that lowers it. The register domain keeps its
own copy of the core domain's reset, asserted with ``rst_core_n`` and released
on the second rising edge of ``clk_reg`` after the pin rises. ``reg_ack`` is a
register that is set only while that copy is released, so it does not rise
during a core reset, and a request still waiting then is performed after the
reset (see Resets). A write has then taken effect in
the core domain, and the read data of a read are stable on ``reg_rdata``.

A write that ``LINE_DEPTH`` refuses (see the register table) is performed and
acknowledged with the same timing as any other. The core sets ``DEPTH_REFUSED`` at
the clock edge that raises its response, so the bit is set before ``reg_ack``
rises, as a stored value would be. ``SUPPRESSED``
can count up to four segments in one core cycle, one from each slice, so when
its clearing write meets such a cycle it reads that number afterwards.

Memory BIST
-----------

While ``test_mbist_en`` is high, the deaggregator drops every frame that it
reads, each slice empties its input queue and pipeline and clears every
line-valid and key-intact bit, and the BIST controller runs March C-
(up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0) over all sixteen
macros at once with all-zero and all-one words. It issues one access in every
core cycle, so the 5,120 accesses of a run take about 44 us. Each macro's read
data are compared with the expected word, and a mismatch sets that macro's
sticky fail bit. The macro enables are held low for one cycle on each side of a
change of ``A_BIST_EN``.

The BIST broadcast reaches all four slices. Each slice's collar registers it
once and applies it to its four macros, and a read's fail bit is updated at most
four cycles after its broadcast. The sequence is as follows.

1. ``test_mbist_en`` is synchronized into the core domain. From then on the
   deaggregator drops every frame that it reads, after finishing the frame it
   is sending.
2. In the cycle after the deaggregator is idle, the controller raises
   ``mbist_en`` to the slices, with a one-cycle ``mbist_clear`` that clears the
   fail bits. From the next cycle the slices empty their queues and pipelines
   and clear their line bits, and ``in_ready`` and ``out_valid`` stay low up to
   and including the cycle after ``mbist_en`` falls. A beat that is offered on
   ``out_valid`` (``bf_valid``) at that moment is withdrawn without being
   taken. The deaggregator holds its credit counters at their reset values
   while ``mbist_en`` is high, and the entries that the flush drops return no
   credit.
3. The controller broadcasts its first access four cycles after raising
   ``mbist_en`` and then one access in every cycle. Five cycles after the
   broadcast of the last read it samples the fail bits, and in the next cycle
   ``test_mbist_done`` rises and ``test_mbist_fail`` shows whether any fail
   bit is set. Both hold, and ``mbist_en`` stays high, until
   ``test_mbist_en`` falls.
4. When ``test_mbist_en`` falls after the run, the controller lowers
   ``mbist_en`` together with ``test_mbist_done`` and ``test_mbist_fail``, and
   the deaggregator resumes once ``mbist_en`` has been low for four cycles.

If ``test_mbist_en`` falls before the run ends, the accesses stop,
``mbist_en`` falls six cycles after the last one and ``test_mbist_done`` never
rises. The fail bits keep what the reads so far have set.

Frames that were in a slice's queue when BIST began are lost. The fail bits
stay readable in ``BIST_FAIL`` until the next BIST run or core reset.

RTL freeze
----------

The RTL was first frozen as of commit 75b1b21, and the line-depth ECO on
release 1.2 was made on that database. The repair of release 1.3 changed the
RTL of both levels and froze it again, as of commit 052daa3. Its slice input
queue of 96 words in latches is laid out by a new run of both levels, because
a change of the queue's size cannot be carried as an ECO on a routed
database. No metal or placement ECO can add the 7,680 latches by which it
exceeds the 36-word queue of runs 37 and 38. Before the top of that RTL was
laid out, the link FIFO's publication was mended (commit 5021a0d, review row
F1), so the top's RTL is frozen as of that commit and the slice's as of
052daa3. Run 43 lays out both (``runs/latch_signoff_run.rst``). A later change
to ``rtl/`` is made as an ECO, with the frozen RTL and scripts left as they
are so that ``make`` rebuilds the frozen database.

The outline follows from the areas measured at the first freeze, at 56%
utilization once routed. The synthesized areas leave out the buffers that ABC
inserts. The routed areas are those of the sign-off databases (``runs/``),
without fill. The locked die area keeps the outline as it was frozen, and the
slice with the 96-word queue fills more than the 56% target inside it (the
plan's Word store section gives run 40's figures).

.. list-table:: Areas measured at the first freeze, and the outline
   :header-rows: 1

   * - Item
     - ``dcmp_slice``
     - ``dcmp_top``
   * - Synthesized cells
     - 434,719 um2
     - 428,024 um2
   * - With scan twins and tie cells
     - 547,923 um2
     - 528,883 um2, tie cells shared at the top
   * - Routed cells
     - 707,507 um2 (runs 23 and 28)
     - 693,239 um2 (run 28)
   * - Macros
     - 4 x 150,102 = 600,410 um2
     - 4 slices of 3,811.68 x 627.48 um
   * - Core (slice) or top region
     - 2.325 mm2, 3,796.32 x 612.36 um
     - 1.248 mm2 of rows, a west strip of 461.28 um and an east region of
       24 um
   * - Utilization once routed
     - 56.3%
     - 55.5% of the top's own rows (run 28)
   * - Outline
     - 3,811.68 x 627.48 um
     - 4,312.32 x 2,668.68 um built (1.62:1), inside the frozen 4,315.20 x
       2,668.68 um
