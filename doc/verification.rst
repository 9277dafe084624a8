Verification
============

The testbenches are self-checking and compare the design with the reference
model in ``model/``. The model writes each run's stimulus and expected output as
hex files under ``tests/cases/``, and the benches read them with ``$readmemh``.
The expected output of a segment is always the probe's original samples,
because a slice may send a segment only when its stored line is right. The model
decides which segments must arrive, which may arrive and which must not.

Case files
----------

Every file starts with a ``//`` comment line that names its generator, which
``$readmemh`` skips, and then the number of records that follow as the first
word. All fields are hexadecimal, most significant digit first. The generator
also writes ``tests/cases/long_counter/frame.hex``, the three link words of the
frame that the long counter run repeats. ``tests/cases/mutants/`` holds the
mutant patches of the surviving-mutant checks, written by hand, and the
generator leaves them in place.

Top-level cases (``tests/cases/top/NAME/``)

.. list-table::
   :header-rows: 1

   * - File
     - Record
   * - ``link.hex``
     - One record for each ``clk_link`` cycle from the first cycle after the
       bench has released every reset: bit 64 ``link_valid``, bits 63:0
       ``link_data``. After the last record ``link_valid`` is low.
   * - ``events.hex``
     - 128 bits: 127:96 link cycle (index of the ``link.hex`` record), 95:88
       code, 87:80 address or slice mask, 79:48 data, 47:16 mask, 15:0
       argument. Events are sorted by link cycle.
   * - ``expect_s0.hex`` to ``expect_s3.hex``
     - 64 bits for each expected beat of slice s: 63 optional, 62:48 segment
       number, 47:45 the BIST run (counted from 1) that may flush the
       segment, else zero, 44:42 local channel, 41:32 depth d, 31:16 sample
       at d+1, 15:0 sample at d.

Slice cases (``tests/cases/slice/NAME/``)

.. list-table::
   :header-rows: 1

   * - File
     - Record
   * - ``in.hex``
     - 144 bits for each input beat: 143:136 idle cycles before the beat is
       offered, 135:130 zero, 129 offered past its word credits, 128
       ``in_first``, 127:0 ``in_data``.
   * - ``events.hex``
     - As at the top, with the time in core cycles after reset release.
   * - ``expect.hex``
     - As at the top.
   * - ``timing.hex``
     - 32 bits for each record of ``expect.hex``: the core cycle, counted
       from reset release, in which the bench takes that beat. Only runs
       without a core reset or BIST have this file.

.. list-table:: Event codes
   :header-rows: 1

   * - Code
     - Event
   * - 0x01
     - Hold ``rst_link_n`` low for ``argument`` link cycles. When ``data`` is
       not zero (top bench only), the reset falls ``data`` ps after the event's
       ``clk_link`` edge, and a ``mask`` that is not zero gives the time in ps
       from the fall to the next ``clk_core`` edge, which the bench checks to
       within 2 ps
   * - 0x02
     - Hold ``rst_core_n`` low for ``argument`` core cycles. When ``data`` is
       not zero (top bench only), the reset falls ``data`` ps after the
       ``clk_reg`` edge that raises the next register request
   * - 0x03
     - Hold ``rst_reg_n`` low for ``argument`` register cycles
   * - 0x04
     - Drive ``bf_ready`` (``out_ready``) low for the slices in the mask
   * - 0x05
     - Drive ``bf_ready`` (``out_ready``) high for the slices in the mask
   * - 0x06
     - Register write of ``data`` to ``address``
   * - 0x07
     - Register read of ``address``, which must equal ``data`` in the bits of
       ``mask``
   * - 0x08
     - Raise ``test_mbist_en`` (at the slice, ``mbist_en``)
   * - 0x09
     - Lower ``test_mbist_en``
   * - 0x0A
     - Wait for ``test_mbist_done``, then check ``test_mbist_fail`` against
       bit 0 of ``data`` (at the slice, check ``mbist_fail`` against bits 3:0
       of ``data`` at once)
   * - 0x0B
     - End of stimulus: let the outputs drain, then check
   * - 0x0C
     - Set ``ctl_line_depth`` to ``argument`` (slice bench only)
   * - 0x0D
     - Register read of ``address``, which must be at least ``data``
       (unsigned) in the bits of ``mask`` (at the slice, the number of
       ``ctl_suppressed`` pulses at the end must equal ``data``)
   * - 0x0E
     - Drive the ``mbist_*`` inputs for one core cycle (slice bench only).
       Bits 84:80 are ``mbist_clear``, ``mbist_compare``, ``mbist_ren``,
       ``mbist_wen`` and ``mbist_men``, ``data`` bits 8:0 the address, bit 16
       ``mbist_data`` and bit 17 ``mbist_expect``
   * - 0x0F
     - Drive ``test_mode`` to bit 0 of ``data`` (top bench only)

Register accesses run one at a time in event order, each starting at its link
cycle or when the previous one has ended, whichever is later.

A reset event pulls its pin low in the cycle of the event and holds it low for
``argument`` cycles of its own clock. A link reset that starts with record N
therefore releases the pin with record N + ``argument`` (R), and the new lane
stream starts in record R + 2, the first that the link domain takes after its
synchronizer. An access that ``rst_reg_n`` abandons ends with the reset. At the
slice, the idle cycles of a beat count from the acceptance of the beat before
it (from reset release for the first beat), and the bench holds a beat while
``in_ready`` is low. The slice bench offers a payload beat only with a word
credit, and a header only with a header credit and the word credits of its
whole segment, as the deaggregator does. A beat with bit 129 set is offered
without waiting for word credits. Header credits are kept for every beat,
because the specification does not lower ``in_ready`` for a full header
queue.

Checking
--------

Each slice's beats must match its expected list in order. A segment marked
optional may be missing, or cut short after any beat, and the bench then goes
on with the next segment that matches. Every beat of a required segment must
arrive. A beat that matches nothing fails the run, and so does a required beat
that is still missing when the outputs have drained. When a beat matches the
first beat of a later segment instead, the required segments before it are
reported as missing, each as one error with its number of samples, and the
check goes on from that segment. The top bench stops after 10 errors, and
``+error_limit=N`` raises the limit, so that a run can count every missing
segment.

At the slice, a case with ``timing.hex`` also fixes the cycle of every beat.
A beat that matches its record but leaves in another cycle fails the run, so a
pipeline stage, a wait of the unpacker or a cycle lost in the input queue shows
even where the order of the beats stays the same.

The top bench has no cycle model, because the cycle in which a frame reaches
its slice depends on the link FIFO's crossing. It checks instead that the beats
of one segment leave in consecutive core cycles while ``bf_ready`` of the slice
stays high, outside a core reset and BIST. The specification's throughput rule
gives this bound. A frame reaches its slice as one burst of beats, one a
cycle, which is faster than the decoder takes their bits, so the queue never
runs dry inside a segment. A payload beat that reaches the unpacker a cycle
late makes the decoder wait inside the segment, and the run fails.

Both benches also check the ports against the reset values of the
specification. While the core reset is asserted, the slice bench requires
``out_valid``, ``in_ready``, both release pulses, ``ctl_suppressed`` and
``mbist_fail`` to be low, and the top bench requires ``bf_valid`` and
``test_mbist_done`` to be low. Once the resets are released, no control output
may be unknown. The slice bench also requires ``in_ready`` and ``out_valid`` to
stay low in the cycle after ``mbist_en`` falls.

BIST empties every slice as it begins, and the specification withdraws a beat
that waits in the output register at that moment without its being taken, also
when ``bf_ready`` (``out_ready``) holds it there. The generator therefore marks
each segment that a run may find in its slice with the run's number in bits
47:45. These are the segments whose frame is read before ``test_mbist_en``
rises, or may be read within 6 core cycles of the rise, and whose output may
not have ended (at the slice, the segments that the run cuts), and they are
always optional. Once ``test_mbist_en`` (at the slice, ``mbist_en``) has fallen
after that run, no beat of a marked segment may be offered on ``bf_valid``
(``out_valid``), whether or not it is taken. Without the mark such a beat would
pass as the next beat of its optional segment, which may be cut short after any
beat. The top bench also requires ``bf_valid`` to stay low from the 24th core
cycle after ``test_mbist_en`` rises until it falls, because ``mbist_en``
follows within 22 cycles and the flush lowers ``bf_valid`` in the cycle after.
The slice bench drives ``mbist_en`` itself and requires ``out_valid`` to be low
while it is high, after four cycles to settle.

The slice bench counts the payload words that the input queue holds. A word
is held from the cycle after its acceptance up to and including the cycle in
which the decoder takes it, which the bench learns from the
``in_release_word`` pulse in the cycle after. ``in_ready`` must be low in the
first cycle after a core reset. Outside a core reset, that cycle and the
cycles from the rise of ``mbist_en`` up to and including the cycle after its
fall, ``in_ready`` must be high exactly when fewer than 96 words are held.
Only the two ``stall`` runs fill all 96 words, and a beat offered past its
credits waits on ``in_ready`` while the queue is full. The summary gives the
cycles with all 96 words held and those in which a beat waited, and a run whose
beats past their credits never meet a full queue fails.

The top bench checks ``reg_ack`` in every run. It must never rise while
``rst_core_n`` is low, nor before the third ``clk_reg`` edge that samples
``rst_core_n`` high, because the port's copy of the core reset is released
on the second. When ``rst_core_n`` and ``rst_reg_n`` have been high for more
than three ``clk_reg`` edges as a request is raised, and no core reset meets
the access, ``reg_ack`` must rise on the fifth edge after the one that raises
``reg_req`` and fall on the second edge after the one that lowers it.

The top bench times each BIST run. ``test_mbist_done`` must rise 5,131 to
5,151 core cycles after ``test_mbist_en``: the specification's 5,129 cycles
from ``mbist_en`` (four idle cycles, 5,120 accesses and five cycles to judge),
plus at least two cycles of synchronizer and at most 20 cycles more for the
frame that the deaggregator may still be sending.

Beats flushed by BIST
~~~~~~~~~~~~~~~~~~~~~

A flush that leaves the valid bit of a slice's output register set
(``tests/faults/output_valid_kept_at_flush.patch``) keeps the beat that waits
there as BIST begins, and offers it again two cycles after ``mbist_en`` falls.
That beat is the next beat of an optional segment, so only the BIST mark of
its record shows it. The fault is a ``[[fault]]`` of both
``signoff/dcmp_top.toml`` and ``signoff/dcmp_slice.toml`` with
``fails = "bench"``.

The runs below used the RTL of commit 348118b. Sign-off's bench check passes
every run at both levels without the fault (17 of 17 items at the top, 14 of
14 at the slice), and its ``design`` and ``lock`` checks pass. Its ``faults``
check passes at both levels, with the four faults of the top and the one of the
slice caught. The first row is a hand run of the top bench, built with the
kit's SRAM model and the two cell models of ``tb/models`` as sign-off builds
it, with ``+verilator+seed+1`` and ``+period_ns=8.51``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 38 8

   * - Check
     - Bad input
     - Printed
     - Result
   * - ``bf_valid`` low in BIST (``mbist``, ``+error_limit=100000``)
     - ``output_valid_kept_at_flush.patch`` with ``out_valid`` no longer
       lowered by the flush
     - ``bf_valid is 1111 24 core cycles after test_mbist_en rose``
     - BENCH FAIL
   * - Flushed beat offered (``mbist``), sign-off's ``faults`` check
     - ``output_valid_kept_at_flush.patch``
     - ``slice 2 offers a beat of the optional segment 74 ch 2 depth 4
       samples 0058 0041 (record 579) after BIST run 1, which flushed it``,
       and the same for the other three slices
     - BENCH FAIL
   * - Flushed beat offered (``bist``, ``bist_stall``), sign-off's
       ``faults`` check
     - ``output_valid_kept_at_flush.patch``
     - ``out_valid offers a beat of the optional segment 12 ch 4 depth 4
       samples ffff fffb (record 387) after BIST run 1, which flushed it``
       (``bist_stall``, with ``out_ready`` still low)
     - BENCH FAIL

In the first row the stale beats of the other slices are taken again in every
cycle, so the run stops on mismatched beats first under the usual error limit.
Every other run of both benches passes with the fault.

Reference model
---------------

The model is written in Python 3 with the standard library only. Its probe
side (``model/dcmp_model.py`` and ``model/link.py``) codes samples into frames
with both CRCs and builds the lane streams with their markers, skew, idle words
and ``link_valid`` gaps. Its block side reads the same records that the bench
drives and handles them as the specification says: deskew and lock, framing
with hunting, the CRC checks, frame commit with the resync flag, the channel
map, the continuity check, the segment header beats, and each slice's line
memory with its line-valid and key-intact bits. It also keeps the link side's
lost bit and the deaggregator's broken bit of each channel, so that every loss
breaks its channel. The block side is untimed and does not model FIFO
overflow, so every case is built to stay clear of it. A write that a slice
case makes through the BIST port also changes the model's copy of the line,
because later segments are coded against it.

You regenerate every case with ``python3 model/make_cases.py``. The seeds are
fixed, so the files come out the same each time. The generator prints one line
for each case with its frames, the required, optional and absent segments of
each slice and its length, and it stops with a message when one of its own
checks fails.

Slice cycle model
~~~~~~~~~~~~~~~~~

``model/slice_timing.py`` steps the slice one core cycle at a time and gives
``timing.hex``. It keeps the bench's side (idle cycles, credits, the rule
that a header waits until its whole segment has credits, and beats offered
past their credits), the input queue (head register, input stage and store,
with the bypass of an idle queue, and ``in_ready`` low while all 96 words are
held), the unpacker (its three states, the two 128-bit slots of the bit
buffer, the bit pointer and the rule that it decodes only with 80 bits ahead
or the last beat loaded), and the output register with its four skid entries
and five credits.
It takes the length of every codeword pair from the payload bits of
``in.hex``, and which segments are sent from the expected list. A pair that
is decoded in cycle n is pushed into the output in cycle n + 3, so that a
segment entering an idle slice leaves its first beat 6 cycles after its
header, as the plan gives. The model has no reset or BIST, so the cases with
either have no ``timing.hex``.

Self-check
~~~~~~~~~~

For every case the generator decodes ``link.hex`` (or, at the slice,
``in.hex``) with the block side and checks that every segment that it sends
holds exactly the probe's original samples. It does this with every uncertain
frame delivered, with none delivered and with three random choices, and checks
that each required segment is sent and no absent one is. It also checks that
the frames reaching the FIFO are exactly those that the case means to lose, that
no data word shows the marker code while the receiver hunts, and that its
CRC-32 agrees with ``zlib.crc32`` over the little-endian bytes.

Expected segments
~~~~~~~~~~~~~~~~~

A delivered segment always carries the probe's samples, so the model only
decides whether each segment must, may or must not arrive.

* A segment is required when its frame surely reaches the slice and the
  validity rules send it in every outcome.
* A segment is optional when its delivery depends on timing that the untimed
  model cannot know, or when an uncertain earlier frame of its channel decides
  whether its line is valid. The model keeps the set of possible states of each
  channel, so the channel becomes certain again where every outcome agrees, for
  example at the end of an intact key firing.
* A segment that is suppressed in every outcome, or whose frame is surely lost,
  is left out of the list.

To class a frame near a disturbance, the model bounds its timing by two paces.

.. list-table:: Timing bounds
   :header-rows: 1

   * - Step
     - Fast
     - Slow
   * - Trailer at the receiver output to commit
     - 1 link cycle
     - 12 link cycles
   * - Commit to visible in the core domain
     - 2 core cycles
     - 8 core cycles
   * - Header handling in the deaggregator
     - 1 core cycle
     - 3 core cycles
   * - Header beat to first output beat
     - 2 core cycles
     - 7 core cycles
   * - Credit return of a segment
     - 8 cycles before it starts to decode (slice runs)
     - 4 cycles after its last beat

.. list-table:: Frames near a disturbance
   :header-rows: 1

   * - Disturbance
     - Required or absent by the rules
     - Optional
     - Lost
   * - Link reset
     - Read before the reset
     - Committed but possibly read after the reset
     - Not committed, or not read within 12 core cycles of the reset
   * - Core reset
     - Output ended before the reset, or committed 40 link cycles after it
     - Read before the reset, or committed just after it
     - Unread at the reset and committed before it ends
   * - BIST
     - Output ended before ``test_mbist_en`` rises, or read 40 core cycles
       after it falls
     - Read within 6 core cycles of the rise, in a slice when it flushes, or
       read just after the fall
     - Read while BIST surely holds
   * - Stall of one slice
     - Room in the queue even if every earlier frame was taken
     - Any other frame of that slice near the stall
     - The twentieth and later frames of that slice read while it surely stalls

The model counts 19 frames as the most that a held slice takes: one for each
of its 16 header entries, and three for the segment in the decoder and the
short segments that the decoder finishes into its output.

With the slow pace and the fast link side, each case must also keep the demand
on a slice queue within 96 words and 16 headers outside a stall, and the link
FIFO within 28 of its 32 entries. The ``queue_orders`` case must keep the
queue demand within those bounds for every frame. The ``realtime`` run holds
the link FIFO to that bound with the fast pace only, because its striped load
sends frames of 20 words nearly back to back, which the slow pace would leave
unread longer than the FIFO holds them. It relies instead on its ``FIFO_OVERFLOW`` read of 0.

A register access that depends on traffic is placed where no frame is handled
and no link error is counted during its 130 link cycles (110 in the registers
run). A counter is read with code 0x07 when its value is certain, and with
code 0x0D against its lower bound otherwise.

While ``test_mode`` is high, the clock gates are open, and the link FIFO
entries, the channel map, the line depth and the deaggregator's continuity
state load on every edge because they have no enable on their data. The
generator therefore requires every frame before the window to have left the
deaggregator, with the slow pace and 4 core cycles to spare, every later frame
to reach the receiver output after it, and no register access to overlap it.
A core reset after the window restores the top.

At the slice the model works out when each beat is accepted under both paces.
The fast pace takes a beat past its credits without waiting, and the slow pace
keeps its credits, which can only make it later. Only the timed ``stall`` run
has such beats, and the cycle model gives their exact cycles. Every beat before
a reset or BIST entry is accepted at least 20 cycles before it, and a line
depth changes only when no segment is in the slice.

Runs
~~~~

The segment number in the expected beats is the frame's number in the probe's
order at the top, and the segment's place in ``in.hex`` at the slice. Unless
the table says otherwise, frames carry 64 samples, ``LINE_DEPTH`` is written at
link cycle 10, and traffic starts at link cycle 300.

The top bench has twelve runs in ``designs/dcmp_top.json``, and
``scan_capture`` and ``reset_publish`` run in the same testbench as an
``[[extra_bench]]`` of ``signoff/dcmp_top.toml``. Sign-off's mutant and
coverage checks run them, and its bench and gate-level checks do not. On commit 324ef6f the gate-level check of
the top passed all twelve runs on the synthesized and final netlists of run 16,
from three random starts and from all ones.

.. list-table:: Top runs
   :header-rows: 1

   * - Run
     - Traffic
     - Expected
   * - ``workload``
     - Ten periods of 32 frames, line depth 64, a key firing of 4-bit codewords
       and nine predicted firings of 5.5-bit codewords, 8.3 link words a frame
     - Everything required, every drop counter zero
   * - ``realtime``
     - Ten periods of 400 link cycles, line depth 128: a key firing and a
       predicted one at 6 bits, then 8, 10.4 and the uneven load (slice 0
       escapes, 7 bits elsewhere, 392 words). Then line depth 1,024 and case
       A, 12 pairs of periods of 396 and 192 words under the reset map, in
       which slice 2 gets the longest frames at the end of the long period and
       its own long frames first in the short one, with ``QUEUE_DROP`` read
       after it. Then case B, channel c mapped to slice c div 8, and 12 key
       firings whose codewords are all 10 or all 9 bits
     - Everything required, every drop counter zero
   * - ``escapes``
     - Escape pairs, escape mixes and every k, macro pairs and one channel back
       to back, a payload lane equal to the marker code, ``link_valid`` gaps,
       then line depth 8 with each firing reading the words just written.
       Through the first three firings ``bf_ready`` of every slice drops for
       1 to 6 link cycles at random, so that the skid buffers fill. At the
       end each of the eight channels is sent four times back to back, so
       that each firing reads words that are still being written
     - Everything required
   * - ``errors``
     - Full link rate, line depth 64: a CRC-32 error (channel 5), a payload
       length bit error (channel 18), then lane 2 without its marker at word
       2,048. After the relock a key firing of channel 21 and four predicted
       ones, 256 predicted frames of it with a CRC-32 error, then three
       predicted frames that continue the last delivered firing by number
       and depth. Then the same for channel 3, with a key firing of
       channel 7 after its five: 256 times a frame of channel 7 with a
       CRC-32 error, directly followed by a frame of channel 3 with one
       CRC-8 bit flipped and 20 idle words, so that the hunting framer skips
       channel 3's words uncounted. Three predicted frames, a key frame and a
       predicted frame of channel 3 follow
     - Channel 5 suppressed until its key firing; after the header error and
       after the loss of lock every channel until its next key firing; the
       three frames of channel 21 absent; the three predicted frames of
       channel 3 absent (the skipped words are stray words) and its last two
       frames sent; ``CRC_FAIL`` 513, ``HEADER_FAIL`` and ``LOCK_LOSS`` 1,
       ``SUPPRESSED`` 89, and every counter 0 after it is cleared
   * - ``ready_stall``
     - Slice 2 held for 740 link cycles over two real-time periods, then a
       quiet period, a predicted, a key and a predicted firing. Then every
       slice held for 1,100 link cycles over three periods of frames of one
       payload word (3 idle words apart), so that header credits run out, and
       later for 1,100 link cycles over two rounds of frames of 14 payload
       words, a key and a predicted firing, so that word credits run out.
       After two quiet periods, a key and a predicted firing, a predicted
       firing with ``bf_ready`` of every slice low for 2 of every 4 link
       cycles. At the end a key firing of channel 9 and four predicted ones,
       then slice 1 held with its queue full of 19 key frames of channel 13
       while 256 predicted frames of channel 9 arrive and are dropped for
       queue room, then three predicted frames of channel 9 that continue the
       last delivered firing
     - Other slices required; slice 2 optional or absent until its key firing;
       in the later holds every slice the same; the three frames of channel 9
       absent; ``QUEUE_DROP`` at least 270; every counter 0 after it is
       cleared. Slice 0 has 98 required, 11 optional and 3 absent segments.
       In the run on commit 7cd7d12 each slice drops 3 frames of the
       predicted round of 14-word frames for word credits
   * - ``reset_link``
     - Link reset of 20 cycles in a predicted firing, cutting channel 12's
       frame, new lane stream and a ``LOCK_LOSS`` read as the reset ends.
       Two periods later a link reset of 2 cycles while the core side is
       idle, followed after two idle words by a key and a predicted firing.
       Both resets are followed by a marker on every lane in the two records
       that the synchronizer loses
     - Frames in flight optional, the rest of that firing absent (resync),
       later key and predicted firings required, the first key frame after
       the short reset included
   * - ``reset_publish``
     - 146 episodes, in each of which frames bring the link FIFO's pointers
       to 57, then a frame of 20 payload words
       (entries 57 to 63 and 0 to 3, across the pointers' wrap) and one of a
       single word. ``rst_link_n`` falls 60.25 to 96.25 ns after the
       ``clk_link`` edge that takes the second frame's trailer, in 0.5 ns
       steps, at two phases of ``clk_core`` (its next edge 6.71 ns and
       2.455 ns after that ``clk_link`` edge), and is held for 13 link
       cycles. The lanes then lock again and eight frames of 4 words follow
     - The eight frames after every relock required, the frames around the
       reset optional, every counter and ``STATUS`` read at the end
       (``FRAMES`` 0x800)
   * - ``reset_core``
     - Eight writes (four ``MAP`` entries and ``LINE_DEPTH`` 64, 512, 4 and
       128), each cut by a core reset of 13 to 35 cycles that falls 120 to
       160 ns after the ``clk_reg`` edge raising its request, and each
       followed by a read of the written register. Then a core reset of 30
       cycles in a predicted firing of a 128-sample line, with the
       ``LINE_DEPTH`` write pending as it ends
     - Every written value read back; frames in flight optional, predicted
       frames after the reset absent, key firing required although its line
       is invalid
   * - ``registers``
     - Every register and reset value, every ``MAP`` entry written with all
       its bits inverted, read back and written back to its reset value, then
       line depth 64, an unlisted address, ``rst_reg_n`` during a write of the
       held value and a read as it ends, ``rst_reg_n`` for one cycle while a
       read of ``ID`` is acknowledged and a read of ``LINE_DEPTH`` at once, a
       CRC and a header error, every counter read, cleared and read again, a
       swap of the map of channels 0 and 1 followed by a key and a predicted
       firing
     - Exact register values; the channel of the CRC error and, from the
       header error on, every channel absent until its key firing
   * - ``key_loss``
     - Line depth 256, eight channels: channel 10 loses its frame at depth
       128 of a key firing; a link reset, then firings whose number (plus 256)
       and depth seem to continue
     - Channel 10 suppressed through the next predicted firing and back after
       the next key firing; every channel suppressed after the outage until
       its key firing
   * - ``mbist``
     - BIST raised 150 link cycles into a predicted period of 4-bit
       codewords, which keeps every slice decoding, and lowered 6,400 link
       cycles later, then a predicted, a key and a predicted firing.
       ``bf_ready`` of slice 2 falls 40 link cycles before BIST is raised and
       rises after ``test_mbist_done``, so that the flush meets a beat waiting
       on ``bf_ready`` there and a beat loaded in the cycle before in the
       other slices
     - ``test_mbist_fail`` 0, ``BIST_FAIL`` 0, frames read in BIST absent,
       no beat of a frame in flight at BIST entry offered after the run,
       every line suppressed until its key firing, every counter 0 after it
       is cleared
   * - ``maxtoggle``
     - Full link rate, every codeword an escape of about 0xAAAA, samples
       alternating between 0x5555 and 0xAAAA by pair and firing
     - Everything required
   * - ``segment_pairs``
     - Line depth 64, key frames in pairs, back to back into each slice and
       then 6 idle words. The first frame of a pair has 8 to 20 samples in
       one or two payload beats, and the second 8 escapes in two beats, which
       the decoder needs by its third pair. Some second frames therefore reach
       their slice just as the decoder takes their first beat
     - Everything required, every beat of a segment in consecutive cycles
   * - ``scan_capture``
     - Line depth 128, a key firing of channels 11 and 15 (macro 1 of
       slice 3), then a predicted firing of both, behind which key frames of
       the other channels bring every slice to 17 frames (one for the decoder
       and 16 in the header queue), all held by ``bf_ready``. ``test_mode``
       rises with the link idle, ``bf_ready`` rises 10 link cycles later, and
       ``test_mode`` falls 700 link cycles after that, so that every stored
       header must hold through its own enable. A core reset of 30 cycles
       follows, then line depth 64, a key firing up to depth 64, line depth
       128 and predicted frames at depth 64
     - Everything required. The last frames are predicted from the words that
       the slice wrote with ``test_mode`` high

.. list-table:: Slice runs
   :header-rows: 1

   * - Run
     - Traffic
     - Expected
   * - ``workload``
     - 96 segments of 4.5-bit codewords, no idle cycles
     - Everything required
   * - ``latency``
     - One key segment into an idle slice
     - Required
   * - ``escapes``
     - Every k, every codeword length and escape pairs, some payloads padded
     - Everything required
   * - ``macro_gaps``
     - Line depth 8, the two channels of each macro and one channel back to
       back with 0 to 12 idle cycles, then line depth 64 in segments of 16
     - Everything required
   * - ``multiword``
     - Line depths 1024, 256, 100 and 36, every count from 4 to 64 and every
       payload length from 1 to 20. The payload beats of every third segment
       come 0 to 4 idle cycles apart, so that the unpacker waits for its data
     - Everything required
   * - ``stall``
     - ``out_ready`` toggling in fixed and random patterns, then low for 400
       cycles with the queue full. From the third firing on, each segment
       takes 7 payload beats at k = 10, so that the word credits run out
       before the 16 header credits. The beats of the fifth firing are
       offered past their word credits, so that a beat waits on ``in_ready``
       with all 96 words held in 744 cycles, 400 of them in the long stall
     - Everything required, ``in_ready`` low exactly while the queue is
       full. On commit 7cd7d12 the bench counts 775 cycles in 51 spells with
       all 96 words held and 48 beats offered past their credits
   * - ``stall`` with ``+test_mode=1``
     - The ``stall`` case with ``test_mode`` high, so that every clock gate
       of the slice's registers is open and each gated register must hold
       through its own enable, as in the scan capture cycle. The gates of the
       word latches ignore ``test_mode``, because the latches are not scanned
     - As for ``stall``, in the same cycles
   * - ``validity``
     - Lost segments in predicted and key firings, forced breaks, a key
       segment at depth 0 inside a predicted firing
     - Suppressed segments absent, key segments required, the number of
       ``ctl_suppressed`` pulses exact
   * - ``reset``
     - Core reset of 5 cycles in a predicted firing, then predicted, key and
       predicted firings
     - The segment in flight optional, later ones by the rules
   * - ``bist``
     - ``mbist_en`` in a predicted firing, writes and compared reads, a read
       against the wrong word (``mbist_fail`` 4'b1111), the clear, then
       predicted, key and predicted firings. Then a segment that leaves
       channel 0's word 5 as the last word written to macro 0, a second BIST
       run that writes all ones into word 5 and fails a read without a clear,
       a core reset, key segments at both ends of channel 0's line (the second
       one without a break) and a predicted segment at depth 20
     - As for ``reset``, with every fail check exact, ``mbist_fail`` 0 after
       the core reset, and the last segment predicted from the word that BIST
       wrote. No beat of the segment in flight offered after the first run
   * - ``bist_stall``
     - A key and a predicted firing, ``out_ready`` low from 4 cycles before
       ``mbist_en`` rises in the predicted firing until 20 cycles after it
       falls (a run of 40 cycles without accesses), then a key and a
       predicted firing
     - The segment in flight optional and none of its beats offered after
       the run, the rest of that firing absent, the later firings required,
       ``ctl_suppressed`` count exact

Checks on the final databases
-----------------------------

Sign-off judges each level alone. The checks below cover what it does not,
and ``make project-checks`` runs them on the final databases of both levels.
Each one fails on a miss, a missing input or an output it cannot read.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Script
     - What must hold
   * - Scan shift
     - ``tests/scan_shift/run.sh``
     - Every chain traced from its ``test_scan_out`` through the final
       netlist, with every scan flop on one chain, and an LFSR pattern shifted
       through all chains at once in Icarus comes out unchanged after the
       chain's length (3 chains at the slice, 16 at the top). The word
       latches and the hold latch of the slice's input queue are on no chain,
       so this check does not reach them
   * - Memory BIST
     - ``tests/netlist_bist/run.sh``
     - BIST on the top's final netlist with four slice netlists and the kit's
       SRAM model ends with ``test_mbist_done`` inside its window, no fail
       bit, and 2,560 writes and reads on each of the 16 macros
   * - Flat timing
     - ``flow/flat_timing.sh``
     - Setup and hold met in every mode at slow and fast, with the four
       slice netlists and their parasitics in place of the slice's views
       (the kit's cell Liberty 0.1.4 as in sign-off, capacitance times 1.12
       at slow and 0.88 at fast), under the top's hand-off SDC of each mode
       and corner, whose port delays count from the top's own registers as
       sign-off of the top counts them
   * - Partition report
     - ``flow/partition_report.tcl``
     - Each level's utilization at 56% to a whole percent; a miss passes
       only where ``signoff/pending`` lists it under ``utilization_LEVEL``,
       and is printed with that row. Clock insertion delay and skew of every
       clock and macro pin are reported
   * - Grid analysis
     - ``tests/grid/run.sh``
     - Static drop of both levels together under 2% on each rail, each
       level within its share, and every strap, via and tap under 70% of its
       current limit, at 1.25 times the power of the peak workload
   * - Flow timing
     - ``flow/mode_timing.tcl``, ``flow/compare_timing.py``
     - The flow's worst setup and hold of each level, mode and corner, one
       session each, beside sign-off's worst items from its ``report.json``.
       Differences over 20 ps are marked. It fails when a figure of either
       side is missing
   * - Reset simulation
     - ``tests/reset_x/run.sh``
     - No control output unknown after reset (below)

Four-state reset simulation
---------------------------

``tests/reset_x/run.sh`` simulates ``dcmp_top`` in Icarus with the kit's SRAM
model (compiled with ``FUNCTIONAL``) and the clock gate model in
``tb/models``, from a start in which every register is unknown. The testbench
holds all three resets for six register cycles with every clock running and
the data inputs left unknown, releases the resets one domain at a time, and
reads the registers that have a reset value, the first one starting in the
register cycle after the release. From the release on, ``bf_valid``,
``reg_ack``, ``test_mbist_done`` and ``test_mbist_fail`` must be known, and
``bf_valid`` and ``test_mbist_done`` must stay low. The script needs
``PDK_ROOT``, writes to ``build/reset_x`` and ends with a line that counts the
passed and failed checks. When the simulation cannot be built or does not
finish, it counts one failed check. ``RESET_X_RTL`` takes the RTL from another
folder with the same layout as ``rtl/``.

Long counter run
----------------

``make long-counter`` runs ``tests/long_counter/run.sh``, which builds
``dcmp_top`` with the kit's SRAM model and the clock gate model in Verilator
and simulates about 4 ms of link traffic. Sign-off repeats the bench runs for
each mutant and for coverage in CI, so a run of this length stays outside the
benches, CI and ``make signoff``.

The lanes carry the marker every 2,048 words with no skew. The 2,047 data
words between two markers are 682 copies of one predicted frame of three link
words (``tests/cases/long_counter/frame.hex``, written by the generator) and
one idle word. The core clock runs at 20 ns, so the core side reads fewer
entries than the link writes, the link FIFO fills, and most frames overflow.
The period stays below the 24 ns of one frame, so that the event synchronizer
sees every overflow. The testbench reads ``FIFO_OVERFLOW`` every 2,000
register cycles, and every 100 once it has passed 0xF000. No read may be lower
than the one before, and once a read gives 0xFFFF, the next 15 reads must give
0xFFFF as well, each about 65 overflows after the one before. The script needs
``PDK_ROOT``, writes to ``build/long_counter`` (``LONG_COUNTER_OUT``), takes
the RTL from another folder with ``LONG_COUNTER_RTL`` and ends with a line
that counts the passed and failed checks. Extra arguments go to the
simulation, for example ``+core_ns=23`` or ``+limit_ms=6`` (the time-out,
8 ms by default).

On commit c0ac3b4 the run read 0xFFFF first at 3.959 ms of simulated time,
after 494,900 link words, held it over the 16 reads and took 8 s. The
testbench ends with ``BENCH PASS`` like the benches, so it can also run as an
``[[extra_bench]]`` of ``signoff/dcmp_top.toml`` (``top = "long_counter_tb"``,
``plusargs = ["+core_ns=20"]``). Tried that way on commit 59f504e, sign-off's
mutant check caught the counter mutant and 28 of 30 mutants over all modules
(93.3%), but the mutant check of the top took 340 s instead of 287 s and the
coverage check 54 s instead of 26 s, so the entry is not kept.

Queue order run
---------------

``tests/queue_orders/run.sh`` runs the top bench with ``+test=queue_orders``
outside the bench list of ``designs/dcmp_top.json``, which already holds the
twelve runs that sign-off allows. It builds the bench with the kit's SRAM
model in Verilator, writes to ``build/queue_orders`` (``QUEUE_ORDERS_OUT``)
and takes the RTL from another folder with ``QUEUE_ORDERS_RTL``. ``make
queue-orders`` runs it, and ``make ci`` runs that target. The case sends seven
orders of the plan's buffer sizing in real-time periods of 400 link cycles,
every frame a key frame of 64 samples, and requires every frame and
``QUEUE_DROP`` 0 after each order. Each order ends with a spaced round of
every channel, so that a dropped last frame shows before the order's
``QUEUE_DROP`` read. A frame of P = 17 to 19 words carries 13-bit codewords at
k = 12 and as many escapes as its words hold.

.. list-table::
   :header-rows: 1

   * - Order
     - Map
     - Periods
   * - A
     - Striped
     - Six pairs: 399 words with slice 2 at P = 1 and the others at P = 14
       (channels 0 to 19) and 13, then 172 words with channels 18, 22, 26
       and 30 at P = 20 and the others at P = 1
   * - B
     - Channel c on slice c div 8
     - Six pairs: 399 words with channels 0 to 8 at P = 13, 9 to 23 at
       P = 14 and 24 to 31 at P = 1, then 248 words with channels 24 to 31
       at P = 20 and the others at P = 1
   * - C1, C2, C3
     - Channel c on slice c div 8
     - Twelve periods of 191 words each: channels 8b to 8b + 2 of slice b at
       P = 1, then 8b + 3 to 8b + 7 at P = 20, the others at P = 1
   * - D
     - Channel c on slice c div 8
     - Six pairs: 399 words with channels 0 to 14 at P = 20, 15 at P = 15,
       23 at P = 5 and the others at P = 1, then 240 words with channels 16
       to 23 at P = 19 and the others at P = 1
   * - E
     - Channel c on slice c div 8
     - As D, with channel 15 at P = 3 and channel 23 at P = 17

The generator also requires every frame of the case to find room in its
slice's queue by the timing bounds, with each frame's words held until it is
released, and prints the largest demand of each order. It refuses the case
with fewer than 90 word credits. With 36 credits in the model it stops at
frame 62, which needs 41 words in slice 2, and with 89 credits at a frame of
order E that needs 90.

The script prints ``QUEUE_DROP`` and the missing samples of each order and
fails when any frame is dropped or the bench fails. On commit 7cd7d12 it
passes: every order reads ``QUEUE_DROP`` 0 with no sample missing, and the
bench ends with ``BENCH PASS``. The word credits in use were read from the
deaggregator's credit counters by a probe in a scratch copy of the bench, in
the same run. On the RTL of commit 60d3954, the last with the 36-word queue,
the same case fails with 177 errors (``BENCH FAIL``).

.. list-table::
   :header-rows: 1

   * - Order
     - Demand by the timing bounds
     - Word credits in use, busiest slice
     - ``QUEUE_DROP``, 36-word queue
     - Samples missing, 36-word queue
   * - A
     - 41 words, 5 headers
     - 38
     - 6
     - 384
   * - B
     - 82 words, 11 headers
     - 80
     - 30
     - 1,920
   * - C1, C2
     - 52 words, 8 headers
     - 47
     - 24 each
     - 1,536 each
   * - C3
     - 53 words, 8 headers
     - 47
     - 24
     - 1,536
   * - D
     - 84 words, 10 headers
     - 80
     - 30
     - 1,920
   * - E
     - 90 words, 10 headers
     - 80
     - 30
     - 1,920

Coverage
--------

Sign-off's coverage check passes at both levels on commit 7cd7d12, in the run
with ``--only lock,design,bench,mutants,coverage`` and again in a copy of the
commit (see Mutant scores), with the figures below. Neither configuration has
a coverage exclusion.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Design's own bench alone
   * - ``dcmp_top``
     - 922 of 937 (98.4%)
     - 345 of 354 (97.5%)
     - 98.4% of lines, 96.9% of branches
   * - ``dcmp_slice``
     - 371 of 373 (99.5%)
     - 133 of 134 (99.3%)
     - The same

The saturation branch of ``event_counter`` (``event_counter.sv:32``) stays
uncovered at the top, because only the long counter run reaches it.


Surviving mutants
-----------------

The mutant check of ``signoff`` (default seed) leaves the mutants below alive
at both levels on commit 7cd7d12. Each one was examined. Where a run can catch
a mutant, the benches have that run, for example the cycle check of
``timing.hex``, the slice run with ``test_mode`` high, the check of
consecutive beats in the top runs and the top's ``scan_capture`` run. The rest
change no output on any input that the top applies in its functional mode,
change only results that no firing defines, or change only when a latch opens,
which a simulation without delays does not show.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Change
     - Why no bench run catches it
   * - Slice
     - ``line_predictor.sv:170``
     - ``hold_pending`` has no reset
     - No output changes while each core reset spans a rising edge of
       ``clk_core``
   * - Slice
     - ``slice_input.sv:109``
     - ``head_count_stored == 0`` stuck at 0 in ``head_from_stage``
     - No output changes while every segment holds at least four samples
   * - Slice
     - ``mbist_collar.sv:42``
     - ``request`` has no reset
     - No output changes while ``mbist_en`` is low during a core reset, as
       it is in the top
   * - Slice
     - ``rice_unpacker.sv:125``
     - ``state == DECODE`` stuck at 1 in ``take_first``
     - Equal to the original in every reachable state
   * - Top
     - ``frame_crc.sv:151``
     - ``payload_last`` has no reset
     - No output changes while each link reset spans a rising edge of
       ``clk_link``
   * - Top
     - ``link_fifo.sv:358``
     - ``read_select`` has no reset
     - No output changes while each core reset spans a rising edge of
       ``clk_core``
   * - Top
     - ``residual_unmap.sv:60`` in slice 1
     - ``residual_valid`` ignores ``flush``
     - No output changes while ``mbist_en`` stays high for two cycles or more
   * - Top
     - ``line_predictor.sv:120`` in slice 3
     - A flush sets ``recent_valid`` to 2'b01
     - Changes only predictions that no firing defines
   * - Top
     - ``clock_gate.sv:9``, word entry 12 of slice 0
     - The clock of the entry's clock gate inverted
     - The entry stores the same word half a cycle early, which shows only
       with delays

The sections below give the reasoning for each row. Two mutants of earlier
tables are not drawn on commit 7cd7d12: the saturation of
``event_counter.sv:33`` at 0xFFFB, which ``make long-counter`` catches, and
bit 7 of the held write's address of macro 2 stuck at 0 where it loads
``mem_address`` (``line_predictor.sv:190``), which was never examined and
which no run is known to catch.

The mutant that inverts ``beat_valid`` in ``word_full``
(``slice_input.sv:83``) keeps ``in_ready`` high with all 96 words held. It
survived on commit ffffad8, before the slice bench checked ``in_ready``
against the words held. On commit 7cd7d12 it is drawn again and the ``stall``
runs catch it, and they also lose beats with it (see Checks of the surviving
mutants).

The mutant check on commit 8859146 also left the three mutants below alive.
On commit 59f504e it catches the first two. The third is caught only by the
long counter run.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Change
     - Caught by
   * - Top
     - ``slice_input.sv:98`` in slice 3
     - ``word_from_stage`` stuck at 0
     - The check of consecutive beats in ``segment_pairs``
   * - Top
     - ``gated_register.sv:25``, holding register of macro 1 in slice 3
     - Bit 21 inverts on every edge that the gate passes without its enable
     - ``scan_capture``
   * - Top
     - ``event_counter.sv:33``, ``FIFO_OVERFLOW``
     - The counter saturates at 0xFFFB
     - ``make long-counter``, outside the benches

Mutant scores
~~~~~~~~~~~~~

The scores come from the command below, run at each level with its own
folder, first on commit 8859146 and then on commit 59f504e. On commit ffffad8
each level ran with ``--only lock,design,bench,mutants,coverage`` (the top
with ``faults`` as well) in a copy of the commit, and the slice ran again in
a copy of the files of commit 7e0134c (the ``in_ready`` check, its cases and
the two new mutant patches). On commit a514c5a, whose input queue writes its
entries on register-only enables, the slice ran in the working tree with
``-j 4`` and caught 28 of 30 mutants over all modules (93.3%) and 19 of 20 in
control logic (95.0%), with ``line_predictor.sv:170``,
``line_predictor.sv:190`` and ``slice_input.sv:108`` alive. On commit 7cd7d12,
the first with the benches of the 96-word queue, each level ran with
``--only lock,design,bench,mutants,coverage``, and again with ``--only
design,bench,mutants,coverage -j 4`` in a copy of the commit (``git
archive``), which gave the same scores and survivors.

.. code-block:: sh

   signoff run signoff/dcmp_top.toml --only mutants -j 4 --out build/so_top
   signoff run signoff/dcmp_slice.toml --only mutants -j 4 --out build/so_slice

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bar
     - Commit 8859146
     - Commit 59f504e
     - Commit ffffad8
     - Commit 7e0134c
     - Commit 7cd7d12
   * - ``dcmp_top``
     - All modules
     - 85%
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
     - 27 of 30 (90.0%)
     - Not run
     - 27 of 30 (90.0%)
   * - ``dcmp_top``
     - Control logic
     - 70%
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)
     - Not run
     - 18 of 20 (90.0%)
   * - ``dcmp_slice``
     - All modules
     - 85%
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - ``dcmp_slice``
     - Control logic
     - 70%
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)
     - 19 of 20 (95.0%)
     - 17 of 20 (85.0%)

On commit 7cd7d12 the top's draw also held mutants that did not count. One
was set aside by rule, without proof, because it changes only a RAM's idle
pins (``mem_enable[2]`` of slice 3 stuck at 1, ``line_predictor.sv:170``).
Two in control logic were proved equivalent and replaced: ``checked_locked``
without its reset (``frame_crc.sv:104``), and the core reset taken out of the
clock gate enable of ``MAP`` entry 20 (``reg_file.sv:90``). The slice's draw
had none of either kind.

On commit d343412, the first with the link FIFO's mend and the
``reset_publish`` run, CI ran ``make ci`` on a clean clone beside a layout
run. The top caught 27 of 30 mutants over all modules (90.0%, 86.7% by the
design's own bench alone) and 18 of 20 in control logic (90.0%), with one set
aside by rule and two in control logic proved equivalent and replaced. Its
survivors are ``frame_crc.sv:151`` (``payload_last`` without reset),
``clock_gate.sv:9`` (a word entry's gate clock inverted),
``residual_unmap.sv:60`` (``flush`` stuck at 0 in ``residual_valid``),
``link_fifo.sv:390`` (``read_select`` without reset) and
``line_predictor.sv:120``. The slice caught 29 of 30 (96.7%) and 17 of 20 in
control logic (85.0%), with ``line_predictor.sv:170``, ``slice_input.sv:109``,
``mbist_collar.sv:42`` and ``rice_unpacker.sv:125`` alive. Coverage: slice
99.46% of lines and 99.25% of branches, top 98.10% and 96.96%. Only
``link_fifo.sv:390`` was examined: a core reset clears ``core_settled``, so
the first ``clk_core`` edge after it sets ``read_select`` through the clear
before any entry can be read, and the mutant changes no port. That rests on
reasoning, not on a proof.

The top's ``scan_capture`` run is an ``[[extra_bench]]``, which sign-off leaves
out at a release. On commit 59f504e the design's own bench alone caught 26 of
30 mutants over all modules (86.7%) and 18 of 20 in control logic (90.0%), on
commit ffffad8 27 of 30 (90.0%) and 18 of 20 (90.0%), and on commit 7cd7d12
26 of 30 (86.7%) and 18 of 20 (90.0%), which meets both bars. On commit
7cd7d12 only ``scan_capture`` catches the mutant that holds the enable of
header entry 7 in slice 1 at 1 (see Holding register with open gates).
On commits 8859146 and 59f504e the mutant check of the top took 302 s and 287 s,
and that of the slice 68 s and 73 s. On commit ffffad8, with a layout run
sharing the machine, the top took 704 s and the slice 182 s, and 168 s with
the ``in_ready`` check. In the copy of commit 7cd7d12, with the two levels and
other simulations sharing the machine, the top took 3,254 s and the slice
244 s.

Resets without a clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's reset leaves its ``reset_sync`` on the second rising edge after
the pin rises, so inside the design every reset stays low over at least one
rising edge of its clock. A register without its reset therefore still takes
its reset value at that edge, provided its own next-state logic gives that
value while the domain is in reset. The three registers above all do so, and
until that edge nothing that they drive is used.

* ``hold_pending`` loads ``(arrive || hold_pending) && read_now && !flush``.
  In reset ``read_now`` is low, because ``read_request`` needs ``head_valid``
  or the unpacker's ``DECODE`` state. Before the edge it reaches only
  ``mem_enable`` and ``write_enable``, which the reset holds low.
* ``read_select`` loads its reset value in reset, because ``core_settled`` is
  cleared and ``core_request`` selects the clearing branch. Before the edge the
  deaggregator takes no entry, since both pointers are zero.
* ``payload_last`` loads 0 in reset, because ``checked_locked`` is cleared.
  Before the edge the link FIFO ignores it, since ``link_running`` is low.

The first and the third were checked with SymbiYosys by k-induction, on a
miter of the unit and its mutant in which the asynchronous resets act at the
clock edge (``async2sync``), which models a reset that spans an edge. For
``line_predictor`` every output is equal in every cycle, given that
``read_request`` and ``residual_valid`` are low in reset, and that condition
was proved on ``dcmp_slice`` by k-induction as well. For ``frame_crc`` every
output is equal in every cycle, except ``payload_last`` while the reset is
low. An equivalence check of the whole slice against the ``hold_pending``
mutant (ABC signal correspondence, with the SRAMs cut out and their pins
compared) also passes. ``read_select`` rests on the reasoning above, because
the FIFO has two clocks. These proofs and the equivalence checks below were
run once in scratch folders; they are not kept in the repository and are not
part of ``make ci`` or ``make signoff``.

BIST request over a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset, ``request`` follows ``mbist_en`` during a core reset. If
``mbist_en`` is high as the reset ends, the macros move to their BIST ports
one cycle early, and an access broadcast in the third cycle after the reset
takes effect. In the top, ``mbist_en`` comes from ``mbist_ctrl``, which the
same core reset clears, so it is low whenever a slice is in reset, and the
controller's first access comes four cycles after it raises ``mbist_en``. The
slice equivalence check passes with ``mbist_en`` held low during reset, and
finds the early access within four cycles without that condition.

First cycle of a segment
~~~~~~~~~~~~~~~~~~~~~~~~

The unpacker sets ``first_cycle`` only when it loads a segment, which also
sets ``DECODE``, and a flush or reset clears both. Otherwise it leaves
``DECODE`` only after decoding a pair, and the first pair is decoded only with
a beat at the head, which clears ``first_cycle`` in the same cycle. ``first_cycle`` therefore implies ``DECODE``, and the mutated
``take_first`` equals the original in every reachable state. The property
``!first_cycle || state == DECODE`` was proved on ``rice_unpacker`` by
k-induction.

Flush of one cycle
~~~~~~~~~~~~~~~~~~

Without ``!flush``, a pair that the unpacker decoded in the cycle before the
flush rises still sets ``residual_valid``. Every user of ``residual_valid``
in the predictor also checks ``flush``, except the first-pair registers, which
are loaded again before their next use, because every segment starts at a
depth that is a multiple of 4. The mutant can therefore change an output only
when the flush lasts a single cycle, which needs ``mbist_en`` high for a
single cycle. ``mbist_ctrl`` holds it high for at least seven cycles (setup
and settle). A k-induction proof of the unmap stage, the predictor and the
output stage against the mutant passes under these conditions: the flush
stays high for a second cycle, a pair never follows a flush cycle, and the
second pair of a word follows its first pair with no flush between them.

Recent writes after BIST
~~~~~~~~~~~~~~~~~~~~~~~~

With ``recent_valid`` set to 2'b01 by the flush, the last word written before
BIST stays a valid recent write until two more words are written. Only a
prediction can read it, and only a non-key segment uses its prediction. A
non-key segment is sent only on a valid line, and BIST clears every line, so
the channel first needs a key firing that ends at the line depth. With a line
of 8 samples or more that firing writes two words, which replace both recent
entries. With a line of 4 samples it writes one word, and the next predicted
segment of that channel reads that word, which the newer recent entry holds.
The stale entry can only be read when ``LINE_DEPTH`` is raised in the middle
of a firing and a non-key frame continues past the old depth. Those words hold
what BIST left, not samples of the previous firing, so such a segment has no
result to check.

Word from the input stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The stuck ``word_from_stage`` sends a word through the store instead of
straight to the head register, which costs one cycle and changes no data. It
matters only when a payload beat reaches the input stage while the head
register holds the beat before it, and the decoder takes that beat in the next
cycle and needs the new one soon after. In ``segment_pairs`` the second frame
of a pair arrives just as the first frame ends, and the decoder then waits a
cycle in the middle of the second segment, which the check of consecutive
beats finds. The existing top runs never meet that timing, and their beats
leave in the same cycles with and without the mutant.

Header from the input stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stuck comparison sends a header from the input stage through the store,
so it reaches the head register one cycle late. A header waits in the input
stage only when it arrives while the head register holds the header before
it, and the mutant delays it only when the decoder takes that header in the
next cycle. The decoder then spends at least two cycles on the segment that it
has just loaded, because a segment of four samples or more holds at least two
pairs, so it takes the next header no earlier than the second cycle after the
load. By then the late header is in the head register too, and no output,
release pulse or ``in_ready`` changes. Only a header beat with a sample count
of 2, which the specification does not allow and the deaggregator never sends,
would show the delay. On commit 7cd7d12 a probe in a scratch copy of the RTL
counts the situation twice in ``macro_gaps`` and once in ``multiword``, and
with ``tests/cases/mutants/head_from_stage.patch`` every slice run passes with
every beat in its ``timing.hex`` cycle.

Holding register with open gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverted bit of the holding register appears only on an edge that the
clock gate passes while the register's enable is low, which needs
``test_mode`` high. A write that meets a read waits one cycle in the holding
register, so with ``test_mode`` high the mutant writes that word with bit 21
inverted. In ``scan_capture`` the slice decodes a predicted firing of
channels 11 and 15 with ``test_mode`` high, and after the core reset the
predicted frames at depth 64 read the words that it wrote. The top's own
functional state does not survive the window (the link FIFO entries, the
channel map, the line depth and the deaggregator's continuity state load on
every edge that their gates pass), so the run keeps the link idle in it and
resets the core side after it.

The header entries of the input queue are gated registers too. In
``scan_capture`` every slice holds a segment in its decoder and 16 headers in
its queue as ``test_mode`` rises, so an entry that loads without its enable
replaces a stored header with the staged beat. A mutant that holds the enable
of header entry 7 in slice 1 at 1 survived an earlier draw, and the run,
which now fills every slice's header queue, catches it.

Word entry opened early
~~~~~~~~~~~~~~~~~~~~~~~

Each word entry is a row of latches behind its own clock gate, and it opens in
the high phase after its write cycle. The hold latch in front of the entries
is open in the low phase, so it keeps the word staged in the write cycle
through that high phase. With the clock of the entry's gate inverted, the
entry opens in the low phase of its own write cycle instead. The hold latch is
transparent then and already shows the same staged word, so the entry stores
the same word half a cycle early. Nothing reads the entry before the rising
edge that ends its write cycle, because the word counts as stored only from
that edge, so no output changes in a simulation without delays. Only the
timing of the entry differs, which the benches do not model. The word latches
are not scanned either, so the scan shift simulation does not reach them.

Project checks on bad inputs
----------------------------

Each of the project's own checks was run on an input with a known defect, to
show that it fails and names the defect. The runs were made on the run 15
databases at commit e8340c2, with the ``RESET_X_RTL`` override of
``tests/reset_x/run.sh`` added. Each check was started by its own script (not
by its make target), one at a time with at most four threads, and its outputs
went to a scratch folder through the overrides in the table. A missing input
was also tried for each check.

You make the bad inputs from the checkout with the commands below. Here
``build/`` holds the run 15 databases and that run's grid analysis
(``build/grid``), and ``/tmp/neg`` is a scratch folder.

.. code-block:: sh

   mkdir -p /tmp/neg/scan /tmp/neg/flat /tmp/neg/partition /tmp/neg/grid_power /tmp/neg/grid_tap/dcmp_top /tmp/neg/grid_tap/out
   git show 48356aa:Makefile > /tmp/neg/Makefile.old
   sed -e 's/\.SCD(net22761)/.SCD(SWAP)/; s/\.SCD(net22752)/.SCD(net22761)/; s/\.SCD(SWAP)/.SCD(net22752)/' build/dcmp_slice/7_final.v > /tmp/neg/scan/slice_swapped.v
   perl -0pe "s/(sg13g2_sdfrbpq_1 _49550_ \(.*?\.SCE\()net20968\)/\${1}1'b0)/s" build/dcmp_slice/7_final.v > /tmp/neg/scan/slice_sce_low.v
   sed -e 's/^\*D_NET \*31957 0.101011$/*D_NET *31957 2.101011/' -e 's/^5 \*31957:10 0.0303643$/5 *31957:10 2.0303643/' build/dcmp_top/7_final.spef > /tmp/neg/flat/dcmp_top_loaded.spef
   openroad -exit -no_splash <(echo 'read_db build/dcmp_top/7_final.odb; set die [[ord::get_db_block] getDieArea]; odb::dbBlockage_create [ord::get_db_block] [$die xMin] [$die yMin] [$die xMax] [expr {([$die yMin] + [$die yMax]) / 2}]; write_db /tmp/neg/partition/dcmp_top_blocked.odb')
   openroad -exit -no_splash <(echo 'read_db build/dcmp_top/7_final.odb; foreach pin [[[ord::get_db_block] findBTerm VDD] getBPins] {if {[[lindex [$pin getBoxes] 0] xMin] == 3667620} {odb::dbBPin_destroy $pin}}; write_db /tmp/neg/grid_tap/dcmp_top/7_final.odb')
   ln -s $PWD/build/dcmp_top/7_final.v $PWD/build/dcmp_top/7_final.spef /tmp/neg/grid_tap/dcmp_top/
   cp build/grid/power.txt build/grid/power_*.tsv /tmp/neg/grid_power/
   cp build/grid/power.txt build/grid/power_*.tsv /tmp/neg/grid_tap/out/
   cp -r rtl /tmp/neg/rtl_reset && sed -i '0,/pending <= 1.b0;/{/pending <= 1.b0;/d}' /tmp/neg/rtl_reset/top/reg_port.sv

.. list-table::
   :header-rows: 1
   :widths: 12 44 36 8

   * - Check
     - Bad input and overrides
     - Printed
     - Exit
   * - Scan shift
     - Scan inputs of ``u_collar.bist_address[0]_reg`` and
       ``u_collar.bist_address[1]_reg`` swapped in the slice netlist
       (``SCAN_LEVELS=dcmp_slice SCAN_SLICE_NETLIST=/tmp/neg/scan/slice_swapped.v``)
     - ``chain 0: starts at test_scan_in[2]``
     - 1
   * - Scan shift
     - Scan enable of flop ``_49550_`` (``u_unpacker.depth[6]``) tied low in
       the slice netlist, which the chain trace does not see
       (``SCAN_LEVELS=dcmp_slice SCAN_SLICE_NETLIST=/tmp/neg/scan/slice_sce_low.v``)
     - ``chain 1: length 1689, first known output at cycle 3338, 1699 of 1753
       bits wrong, fail``
     - 1
   * - Scan shift
     - No slice netlist
       (``SCAN_LEVELS=dcmp_slice SCAN_SLICE_NETLIST=/tmp/neg/scan/slice_missing.v``)
     - ``scan_shift: dcmp_slice: no netlist /tmp/neg/scan/slice_missing.v``
     - 1
   * - Netlist BIST
     - Read data bit 5 of macro 1 in slice 2 stuck at 1 (``--stuck-bit``)
     - ``FAIL: BIST_FAIL 00000200, no macro failed``
     - 1
   * - Netlist BIST
     - No slice netlist (``BIST_SLICE_NETLIST=/tmp/neg/no_slice.v``)
     - ``netlist_bist: no netlist /tmp/neg/no_slice.v``
     - 1
   * - Flat timing
     - 2 pF added to net ``net18104`` of the top, from ``wire18113`` to the
       ``in_first`` pin of slice 0 (``TOP_SPEF=/tmp/neg/flat/dcmp_top_loaded.spef``)
     - ``flat: FAIL func slow: setup slack -1.642 ns (into the slices)``
     - 1
   * - Flat timing
     - No top SPEF (``TOP_SPEF=/tmp/neg/no_top.spef``)
     - ``flat: FAIL missing input /tmp/neg/no_top.spef``
     - 1
   * - Flat timing
     - No hand-off SDC of the top, on run 18's databases at commit df04184
       (``TOP_SDC_DIR`` at an empty folder)
     - ``flat: FAIL missing input .../dcmp_top.func.slow.sdc``, and the same
       for the other five
     - 1
   * - Partition report
     - The run 15 databases unchanged, whose top fills 61.5% of its rows
       against 56%
     - ``partitions: FAIL utilization dcmp_top 61.5% against 56%``
     - 1
   * - Partition report
     - Hard blockage over the southern half of the top
       (``TOP_DB=/tmp/neg/partition/dcmp_top_blocked.odb``)
     - ``partitions: FAIL utilization dcmp_top 169.7% against 56%``
     - 1
   * - Partition report
     - Top parasitics from before the ECO (``TOP_SPEF=build/dcmp_top/6_route.spef``)
     - ``[ERROR FLW-0024] the parasitics do not match
       build/dcmp_top/7_final.odb``
     - 1
   * - Partition report
     - No slice database (``SLICE_DB=/tmp/neg/no_slice.odb``)
     - ``partitions: FAIL missing /tmp/neg/no_slice.odb``
     - 1
   * - Grid analysis
     - VDD tap at x = 3,667.6 um removed from the top
       (``TOP_DIR=/tmp/neg/grid_tap/dcmp_top GRID_OUT=/tmp/neg/grid_tap/out
       GRID_STAGES="ir report"``)
     - ``[ERROR UKN-0002] VDD has 4 TopMetal2 taps, not 5``
     - 1
   * - Grid analysis
     - Grid loaded with 2.5 times the peak workload instead of 1.25
       (``GRID_POWER_SCALE=2.5 GRID_OUT=/tmp/neg/grid_power GRID_STAGES="ir report"``)
     - ``MISS: VDD drop 3.000% over 2.0%``
     - 1
   * - Grid analysis
     - No slice folder (``SLICE_DIR=/tmp/neg/no_slice``)
     - ``grid: missing /tmp/neg/no_slice/7_final.v``
     - 1
   * - Reset simulation
     - Reset of ``pending`` removed from ``reg_port.sv``
       (``RESET_X_RTL=/tmp/neg/rtl_reset``)
     - ``FAIL: read of ID acknowledged (reg_ack 0 after 20 cycles)``
     - 1
   * - Reset simulation
     - No RTL (``RESET_X_RTL=/tmp/neg/no_rtl``)
     - ``reset_x: compile failed, see .../compile.log``
     - 1
   * - Makefile rebuild
     - The Makefile of commit 48356aa, with ``.SECONDARY:``
       (``MAKE_REBUILD_MAKEFILE=/tmp/neg/Makefile.old``)
     - ``make_rebuild: FAIL top_fix_missing``
     - 1
   * - Makefile rebuild
     - No Makefile (``MAKE_REBUILD_MAKEFILE=/tmp/neg/no_Makefile``)
     - ``make_rebuild: FAIL clean: make failed, see .../clean.log``
     - 1

At commit e8340c2 the partition report did not fail on utilization. It
printed the figure without a limit, so it passed on run 15, whose top misses
the 56% of the specification, and on a top with half its rows blocked. From
commit 1a9191a on, it holds each level's utilization to 56% at whole-percent
precision and fails on a miss. The two utilization rows above are the runs of
that commit on the same inputs. Clock skew and insertion delay are reported
without a limit, because the specification sets none. The top's utilization
stands in ``signoff/pending`` as ``top_utilization``.

The grid runs took the power tables of the run 15 grid analysis and ran only
the IR and report stages, so the netlist simulation and power stages were not
tried on a bad input. The removed tap is caught by the tap count in
``tests/grid/ir.tcl`` before the solver runs. The raised power goes through
the solver and the report, which also finds Via1 to Via4 of the slice over the
current density limit.

Flat timing, the reset simulation and the rebuild test were also run on the
unchanged inputs at the same commit, and they pass (flat timing with WNS
0.138 ns and WHS 0.031 ns). Against that run, the loaded net changes only the
setup figures of the functional and BIST modes at the slow corner, and their
worst path passes through ``wire18113/X`` with 2.358 pF. The reset run
without the reset of ``pending`` leaves ``reg_ack`` low, so every register read
fails while the check of known control outputs still passes.

Hand-off check
~~~~~~~~~~~~~~

``make handoff`` (``flow/collect_handoff.py`` and the check session of
``flow/write_handoff_sdc.tcl``, see the integration notes) was run on bad
inputs at commit bee3090, on links to the run 16 build in a scratch build
folder, with ``make handoff BUILD=/tmp/neg/build NUM_THREADS=1 -j4``. A first
run on the unchanged links passed and wrote 87 files, and each bad input below
was undone before the next. The two SDC rows ran the script's check and write
sessions by hand on the top's functional mode at slow, with the environment of
the Makefile's rule.

You make the scratch build and the bad inputs with the commands below, where
``build/`` holds the run 16 build and ``/tmp/neg`` is the scratch folder. The
runs used another scratch folder, shortened to ``...`` in the printed lines.

.. code-block:: sh

   for level in dcmp_slice dcmp_top; do mkdir -p /tmp/neg/build/$level; ln -s $PWD/build/$level/7_final.odb $PWD/build/$level/7_final.gds /tmp/neg/build/$level/; done
   mkdir -p /tmp/neg/build/dcmp_slice/views /tmp/neg/build/grid
   ln -s $PWD/build/dcmp_slice/views/* /tmp/neg/build/dcmp_slice/views/
   ln -s $PWD/build/grid/report.txt /tmp/neg/build/grid/
   ln -s $PWD/build/signoff $PWD/build/flat_timing /tmp/neg/build/
   rm /tmp/neg/build/dcmp_top/7_final.odb && cp build/dcmp_top/7_final.odb /tmp/neg/build/dcmp_top/
   ln -sf $PWD/build/dcmp_slice/6_fix.odb /tmp/neg/build/dcmp_slice/7_final.odb
   rm /tmp/neg/build/dcmp_slice/views/dcmp_slice.lef && sed 's/^  SIZE \(.*\) BY .* ;/  SIZE \1 BY 1500.0 ;/' build/dcmp_slice/views/dcmp_slice.lef > /tmp/neg/build/dcmp_slice/views/dcmp_slice.lef
   rm /tmp/neg/build/grid/report.txt && grep -v '^tap ' build/grid/report.txt > /tmp/neg/build/grid/report.txt
   sed 's/^set_input_delay -clock clk_link -max 5.0813 /set_input_delay -clock clk_link -max 5.2813 /' /tmp/neg/build/handoff/dcmp_top/dcmp_top.func.slow.sdc > /tmp/neg/dcmp_top.func.slow.sdc
   sed 's/^set_input_delay {\*}\$link -max 3.2 \$lanes$/set_input_delay -clock clk_link -max [expr {3.2 + [mean_clock_arrival clk_link]}] $lanes/' constraints/dcmp_top.func.sdc > /tmp/neg/dcmp_top.func.inline.sdc

.. list-table::
   :header-rows: 1
   :widths: 44 46 10

   * - Bad input
     - Printed
     - Exit
   * - The top's database written again after sign-off: a copy of run 16's,
       the same content with a new date
     - The top's SPEF, SDC and views are written again, then 39 lines such as
       ``handoff: FAIL dcmp_top/dcmp_top.gds: older than
       .../dcmp_top/7_final.odb`` (the GDS, 18 sign-off reports, 19 flat
       timing files and the grid analysis), and ``handoff: FAIL, 39 problems``
     - 2
   * - The slice's database from before the clock-fix stage (``6_fix.odb``)
       in place of the final one
     - ``handoff: FAIL dcmp_slice: sign-off judged another database than
       .../dcmp_slice/7_final.odb``
     - 2
   * - The slice's abstract with its height changed to 1,500 um
     - ``handoff: FAIL dcmp_slice/dcmp_slice.lef: differs from the file that
       sign-off judged``
     - 2
   * - The grid analysis without its tap rows
     - ``handoff: FAIL grid_analysis.txt: no current density of taps``
     - 2
   * - No grid analysis
     - ``handoff: FAIL grid_analysis.txt: no .../grid/report.txt``
     - 2
   * - No databases (``BUILD=/tmp/neg/empty``)
     - ``stamp: .../empty/dcmp_slice/7_final.odb is missing``, and the same
       for the top
     - 2
   * - The top's written functional SDC at slow with the lanes' ``-max``
       delay 0.2 ns too large (``ROLE=check``,
       ``TARGET=/tmp/neg/dcmp_top.func.slow.sdc``)
     - ``handoff: link_data[0] max slack 3.3755 against 3.5755`` and 64 more,
       then ``[ERROR FLW-0042] ... times 65 of 715 port and design slacks
       differently from constraints/dcmp_top.func.sdc``
     - 1
   * - A mode file whose lane delay calls ``mean_clock_arrival`` inside an
       ``expr`` (``ROLE=write``,
       ``SOURCE_SDC=/tmp/neg/dcmp_top.func.inline.sdc``)
     - ``[ERROR FLW-0046] .../inline.sdc.part still holds
       'mean_clock_arrival'``
     - 1

After the bad database of the slice was undone, the next run wrote the slice's
files again and passed. The newer database of the top shows the date check
only, because its content is that of run 16 and its hash matches sign-off's.
The other database of the slice is older than the slice's GDS and reports, so
it shows the hash check alone.

Flow timing
~~~~~~~~~~~

``flow/compare_timing.py`` was run on a folder that held the slice's
``report.json`` of run 18 and nothing else. It listed 7 missing inputs (the
slice's six flow reports and the top's sign-off report) and exited with 1. On a folder that does not exist it printed ``flow timing: no build
folder`` and exited with 1. On run 18's build it exited with 0.

Setup ECO
~~~~~~~~~

The setup ECO stage's five checks were each seen to fail once: ``FLW-0054``
and ``FLW-0055`` (an edit that the routed database cannot take) on bad edits
files with run 28's ``6_fix.odb`` of the top, under their earlier numbers
``FLW-0044`` and ``FLW-0045``; ``FLW-0052`` (hold under the floor after the
resizing), ``FLW-0053`` (added slew or capacitance violations) and
``FLW-0056`` (a trial resize that does not restore the slack) on run 31's
``6_fix.odb`` of the top, each with one bad line in a scratch copy of
``flow/6_setup_plan.tcl``. Each exited with 1. The lines and the printed
errors are in ``runs/setup_eco.rst``.

Hold delay cells
~~~~~~~~~~~~~~~~

The setup stage's hold cells (``flow/hold_cells.tcl``) stop on two misses, and
each was seen to fail once on run 42's final slice database with its extracted
wires, from a scratch script outside the repository. A margin of 10 ns with
one cell allowed gave ``FLW-0079`` (``stage_data[45]_reg/D stays under the
hold margin after 1 delay cells``), and a setup floor of 100 ns gave
``FLW-0078`` at the first cell. The checks of the electrical stage's resizes
(``FLW-0076``, ``FLW-0077``), of the setup stage's delay cells (``FLW-0081``)
and of the top's block clock pins (``FLW-0080``) have not been seen to fail.

Grid ECO
~~~~~~~~

The grid ECO stage is now outside the build, in ``eco/`` with the layout of
run 38 that it served. Its checks of its moves file were each seen to fail once, on
run 37's ``6_fix.odb`` of the slice, with one changed field in a scratch copy
of run 37's moves file (now ``eco/flow/dcmp_slice/grid_moves.tcl``): a starting x of 2368.9 instead of
2368.8 gave ``FLW-0071`` (the cell is not where the moves were written), and
the master ``sg13g2_buf_8`` instead of ``sg13g2_buf_16`` gave ``FLW-0070``.
Both exited with 1 before any change to the database. The legalizer check
(``FLW-0072``) and the unrouted-net check (``FLW-0073``) have not been seen to
fail. The moves themselves were judged by solving the slice's grid again with
the cells at their new places, and then by run 38's grid analysis
(``runs/grid_eco.rst``).

Checks of the surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks written for the surviving mutants were each run with their mutant
applied from ``tests/cases/mutants/``. Each patch puts the mutant into every
slice or counter, where sign-off's mutant sits in one instance. On commit
7cd7d12 each patch was applied with ``patch -p1`` to its own copy of the
commit (``git archive``), and the bench was built by Verilator with the kit's
SRAM model and the two cell models in ``tb/models``, as
``tests/queue_orders/run.sh`` builds it, then run with ``+verilator+seed+1``
and ``+period_ns=8.51``. Sign-off's bench check passes every run on the same
commit without the patches. The long counter ran through
``tests/long_counter/run.sh`` on the same commit, with ``LONG_COUNTER_RTL`` at
a patched copy of ``rtl/``, and passes without the patch. Its missing input
was tried in a copy without ``tests/cases/long_counter/``.

* With ``word_from_stage.patch`` only ``segment_pairs`` fails among the twelve
  top runs and ``scan_capture``, so only that run meets the timing that the
  mutant changes.
* With ``hold_register_bit21.patch`` ``scan_capture`` fails.
* With ``word_full_beat_valid.patch`` the two ``stall`` runs fail on the
  ``in_ready`` check, and the other eight slice runs pass, because only the
  ``stall`` runs fill the queue.
* With ``head_from_stage.patch`` all ten slice runs pass, as explained above.

To see the beats that ``word_full_beat_valid.patch`` loses, ``stall`` and
``workload`` were repeated with the comparison of ``in_ready`` taken out of a
scratch copy of the bench and the error limit raised. ``workload``, whose
sender keeps its credits, then passes. ``stall`` fails on the beats offered
past their credits, and its bench also ends with ``55 beats were offered past
their credits, but none met a queue with all 96 words held``. A scratch copy of
``slice_input.sv`` whose ``in_ready`` follows ``rst_core_n`` directly, in
place of the registered ``ready``, fails every slice run with ``in_ready is
high in the first cycle after the core reset``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 44 8

   * - Check
     - Bad input
     - Printed
     - Result
   * - Consecutive beats (``segment_pairs``)
     - ``word_from_stage.patch``
     - ``slice 3 segment 9: beat at depth 16 left 2 cycles after the one
       before``
     - BENCH FAIL
   * - ``scan_capture``
     - ``hold_register_bit21.patch``
     - ``slice 3 beat ch 2 depth 64 samples 000f 0049 does not match the
       required segment 74 ch 2 depth 64 samples 000f 0029 (record 737)``
     - BENCH FAIL
   * - Long counter
     - ``counter_saturation.patch``
     - ``ERROR: FIFO_OVERFLOW fell from fffe to fffc``
     - BENCH FAIL, exit 1
   * - ``in_ready`` against the words held (``stall``, also with
       ``+test_mode=1``)
     - ``word_full_beat_valid.patch``
     - ``cycle 477: in_ready is 1 with 96 of 96 words held``
     - BENCH FAIL
   * - Beats past their credits (``stall``, without the ``in_ready``
       comparison)
     - ``word_full_beat_valid.patch``
     - ``cycle 978: beat ch 2 depth 38 samples 04ba 06c4 does not match the
       required segment 18 ch 2 depth 38 samples 04ba 06bd (record 596)``
     - BENCH FAIL
   * - ``in_ready`` in the first cycle after a core reset (every slice run)
     - ``slice_input.sv`` with ``in_ready`` from ``rst_core_n`` directly
     - ``cycle 1: in_ready is high in the first cycle after the core reset``
     - BENCH FAIL
   * - Cycle check (``macro_gaps``, ``multiword``)
     - ``head_from_stage.patch``
     - Every beat in its listed cycle
     - BENCH PASS
   * - Link reset during a pointer publication (``reset_publish``)
     - ``rtl/top/link_fifo.sv`` of commit 60c366c
     - ``register read 18 FRAMES gave 000001ae, the case gives at least
       0000076e under mask ffffffff`` and ``slice 0: 376 required segments
       missing, 24064 samples``
     - BENCH FAIL
   * - Phase of a placed link reset (``reset_publish``)
     - ``+period_ns=8.6`` on the bench's command line
     - ``the link reset falls ... ns before a clk_core edge, the case gives
       ... ns`` at the first placed reset
     - BENCH FAIL
   * - Long counter
     - ``tests/cases/long_counter/frame.hex`` moved away
     - ``long_counter: no tests/cases/long_counter/frame.hex (run
       model/make_cases.py)``
     - Exit 1

Line depth refusals
-------------------

``LINE_DEPTH`` refuses a depth that the slices cannot use and records the
refusal in ``STATUS`` bit 4 (see the register table). The top testbench checks
that bit in every ``STATUS`` read, and the cases sit in three of the twelve
top runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Cases
   * - ``registers``
     - ``LINE_DEPTH`` writes of 0, 1, 3, 4, 5, 1,020, 1,021, 1,024, 1,025,
       1,028, 2,044 and 2,047, and of 0xC00 (stores 1,024), 0xFFFFF804
       (stores 4) and 0x800 (refused), each followed by reads of
       ``LINE_DEPTH`` and ``STATUS``, for every other value with ``STATUS``
       read directly after the write. Accepted writes after refused ones
       clear the bit. A register reset during a refused write, a core reset
       with the bit set, and a refused write raised during a core reset, each
       with a ``STATUS`` read in the first register cycle after the reset.
   * - ``reset_link``
     - A refused write of 0 in mid-traffic, with ``STATUS`` read directly
       after, and the later frames decoded at the old depth of 64. A
       ``STATUS`` read in the first register cycle after the link reset.
   * - ``reset_core``
     - A refused write of 1,028 inside a key firing at depth 128, after which
       the two predicted firings that follow must arrive, decoded at the old
       depth.

A read in the first register cycle after a core or link reset is raised after
the first register clock edge that follows the release, which is the earliest
a master on the register clock can do. The port's synchronizers then take a
few cycles more. Three cases are not covered: a refused write in flight during
a link reset, a register reset during a refused write with the bit clear, and a
core reset that begins while a refused write is in flight, after which
``DEPTH_REFUSED`` depends on the timing. The core resets that cut writes in
``reset_core`` therefore cut accepted writes only.

Two planted faults of ``signoff/dcmp_top.toml`` must fail the bench:
``tests/faults/depth_accepts_1028.patch`` (the top limit of the depth checks
only bits 9:3, so 1,028 is stored) and
``tests/faults/refused_bit_sticky.patch`` (the bit is never cleared by an
accepted write). On commit ffffad8 sign-off's ``faults`` check caught the
first in ``reset_core`` and the second in ``registers``. No mutant of
sign-off's draw on that commit falls in the refusal logic, so the two faults
are the evidence that the bench sees it.

The change was first made as a functional ECO on the routed top of release 1.2
(``runs/line_depth_eco.rst``), with its own testbench patch and cases. Its
scripts, configuration and source-step test are kept in ``eco/``
(``eco/README.rst``) and run at commit 9b1dbdd, where they stand at the same
paths without the leading ``eco/``. The ECO's own checks were each seen to
fail once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - ``flow/eco_sources.sh``
     - ``tests/cases/eco_sources/touches_slice.patch`` and
       ``does_not_apply.patch``
     - Exit 1, in ``tests/eco_sources/run.sh`` in CI
   * - ``flow/release_files.py --check``
     - A list with one changed sum for ``build/dcmp_top/7_final.odb``
     - ``differs from the release``, exit 1
   * - ``make eco-goals``
     - ``signoff/dcmp_top_eco.frozen.toml`` with the ``cells_added`` bound
       at 186 instead of the plan's 187
     - ``differs from the plan's``, exit 2 from make
   * - ``FLW-0073``, router's moved nets
     - Run 32 with an allowance of 10
     - Exit 1 with 137 moved nets
   * - ``FLW-0064``, no leaf with room for a new flop
     - ``eco_leaf_sinks`` set to 1 in a scratch copy of
       ``flow/dcmp_top/eco_settings.tcl``, on run 31's top database
     - Exit 1
   * - ``FLW-0062``, a source missing from the database
     - Run 32's first plan, before names were looked up with escaped
       brackets
     - Exit 1
