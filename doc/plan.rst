Link decompressor plan
======================

The link decompressor takes four 16-bit lanes from the PHY on the west edge,
restores 32 channels of ultrasound samples and hands them to the beamformer on
the east edge. It is built in two levels. The slice (``dcmp_slice``) decodes
eight channels and holds their previous line in four SRAMs. It is hardened once
and placed four times. The top (``dcmp_top``) holds the link, register and test
logic around the four slice instances. The behaviour at the ports is fixed in
the specification and the interface description, which take precedence where
this plan differs from them.

Units
-----

The top works in three clock domains. Frames are checked in the link domain
and cross into the core domain only once their CRC-32 has passed.

.. list-table:: Top units
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - ``lane_deskew``
     - link
     - Registers the lanes at the pins and keeps four older words of each
       lane, so that each lane can be delayed by 0 to 4 words. Finds the
       alignment marker on each lane, lines the lanes up, removes the markers
       and keeps lock.
   * - ``frame_crc``
     - link
     - One registered stage checks each word as a header and forms its CRC-32
       term. The framer behind it follows the frame length, runs the CRC-32
       over 64 bits a cycle and judges the frame at its trailer. After any
       failure or change of lock it hunts word by word.
   * - ``link_fifo``
     - link, core
     - 32 entries of 130 bits. Decides at the header whether the frame fits,
       pairs payload words into 128-bit entries, publishes a frame only when
       its CRC-32 passes and rewinds a failed one. The published pointer
       crosses as a held bus behind a toggle request and acknowledge, because
       it moves by a whole frame at once. Marks the first entry of each frame
       and the resync flag of the first frame after a link reset or loss of
       lock.
   * - ``deaggregator``
     - core
     - Reads every committed entry at once, in read, lookup, decide and send
       stages with no cycle lost between frames. Maps the link channel to a
       slice and local channel, checks continuity, and sends the segment
       header beat and the payload beats to the slice, one beat a cycle. It
       takes a whole frame's credits at the decision and drops a frame for
       which the queue lacks room, so it never waits on a slice.
   * - ``reg_port``
     - register
     - Four-phase request and acknowledge on ``clk_reg``, carried into the core
       domain by a synchronized handshake.
   * - ``reg_file``
     - core
     - Channel map, line depth, error counters (``event_counter``, 16 bits,
       saturating), status, BIST results and identification.
   * - ``mbist_ctrl``
     - core
     - March C- over all sixteen macros at once, one access a cycle, with a
       sticky fail bit for each macro.

Link-domain events reach the counters through ``event_sync``, which sends each
event as a toggle. The first version of this plan gave each lane an elastic
buffer of 8 words. The lanes share ``clk_link``, so no rate difference has to
be absorbed, and the buffer was cut to the delay line of 0 to 4 words that the
specified skew needs.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``slice_input``
     - Input queue of 96 words of 128 bits and 16 segment headers, each
       counting its head register, which the decoder reads. The 95 word
       entries are latch registers, written through one hold latch under a
       one-hot write pointer and read through an AND-OR of the entries under
       a one-hot read pointer, and the 15 header entries are gated registers. An idle queue passes a beat
       straight from the port to its head register, and any other beat waits
       one cycle in an input stage. Returns a credit to the deaggregator for
       each entry that the decoder takes.
   * - ``rice_unpacker``
     - Decoder of whole pairs of codewords with a 40-bit window, described
       below.
   * - ``residual_unmap``
     - Codeword values, escapes and inverse zigzag, giving two signed 16-bit
       residuals.
   * - ``line_predictor``
     - Drives the macro ports, captures read words, adds the stored samples
       (zero in a key firing) and writes each new word back through a one-word
       holding register per macro.
   * - ``line_state``
     - Line-valid and key-intact bits of the eight channels, the decision to
       send a segment and the ``ctl_suppressed`` pulse.
   * - ``line_sram``
     - Wrapper of one ``RM_IHPSG13_1P_512x64_c2_bm_bist``, with ``A_DLY`` tied
       high.
   * - ``mbist_collar``
     - Registers the BIST broadcast, drives the macros' BIST ports, compares
       read data and keeps a fail bit per macro. Holds the macro enables low for
       one cycle on each side of a change of ``A_BIST_EN``, and flushes the
       slice from the cycle after ``mbist_en`` rises.
   * - ``slice_output``
     - Output register, a skid buffer of 4 beats and the credit count that
       throttles the decoder.

SRAMs, clock gates, the queue's hold latch and synchronizers sit behind
wrappers, and kit cells appear in the RTL only inside them: ``line_sram``,
``clock_gate`` (``sg13g2_slgcp_1`` with its test enable on ``test_mode``),
``hold_latch`` (``sg13g2_dllrq_1`` with ``RESET_B`` tied high), ``bit_sync``
(two flops) and ``reset_sync``. The reset synchronizer passes the reset pin
straight through while ``test_mode`` is 1, so that shifting a chain cannot
reset a domain. Wide registers use ``gated_register``, a clock gate with a
register that also keeps its enable on the data, so that it holds when
``test_mode`` opens the gate. The SRAM read data go into ``capture_register``,
which has nothing in front of its D pins. The queue's word entries use ``latch_register``, a row of latches
(``sg13g2_dlhq_1`` once synthesized) behind its own ``clock_gate`` on
``clk_core``, with the gate's test enable tied low.

Slice pipeline
--------------

The table follows the first pair of a segment through an idle slice. Cycle 0 is
the cycle in which the header beat is accepted, so the first beat is valid in
cycle 6, one cycle inside the limit of 7. A register named in a row is loaded at
the end of that cycle.

.. list-table:: First pair of a segment
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Input and decoder
     - Line memory
   * - 0
     - Header beat accepted into the header head register.
     -
   * - 1
     - Decoder takes the header, loads the segment and the length tables of
       its k, and applies the line-validity rules. First payload beat accepted
       into the beat head register.
     - Read of the segment's first word issued. Address and enables are
       registered for the macro pins. A key segment issues no reads.
   * - 2
     - Unpack the first pair straight from the beat head register. Pair
       fields registered.
     - Macro clocked at the end of the cycle.
   * - 3
     - Codeword values, escapes and inverse zigzag. Residuals registered.
     - ``A_DOUT`` settles (6.42 ns at the slow corner) and is captured.
   * - 4
     -
     - Prediction add from the capture register or a forwarded word. Samples
       registered.
   * - 5
     -
     - Output register loaded. The skid buffer is bypassed while it is empty.
   * - 6
     - First beat valid on ``out_*``.
     -

Later pairs follow one a cycle. A new segment is loaded in the cycle that
decodes the last pair of the one before, and its first pair is decoded in the
next cycle, so segments follow each other with no bubble. Any two codewords
fit the window, so the rate does not depend on the codewords. Only payload
beats beyond the last codeword cost cycles of their own (see Buffer sizing).
The workload runs of both testbenches measure 2.00 samples a cycle.

Unpacker
~~~~~~~~

Payload beats fill two 128-bit slots in turn, and a slot is refilled once the
bit pointer has left it. The 40 bits at the pointer are kept already aligned in
a window register, and the next 40 bits are rotated out of the slots by the
registered pointer. The loop therefore shifts by at most 40 places. The first
codeword's prefix is decoded at the start of the window. The second codeword
starts k+1 to k+4 bits into the window, or 20 bits into it after an escape, and
its prefix is decoded at all five places at once. The length of the pair then
comes from tables of the eleven possible totals that are loaded with the
segment's k, which keeps adders out of the loop. The decoder waits only when
fewer than 80 bits lie ahead of the pointer and the segment's last beat is not
yet in, or when the output has no credit for a pair that is to be sent. Beats
of a payload after its last codeword are dropped at one beat a cycle.

The loop runs from the pointer through the window select, the prefix decoders
and the length select to the realigning shift. In the placed slice it meets
8.51 ns at the slow corner with 0.02 ns to spare (estimated parasitics).

SRAM access
~~~~~~~~~~~

The read of each later word is issued in the cycle that decodes the second pair
of the word before it. The capture register loads exactly two cycles after the
read is issued, in time for the add of the new word's first pair. A word
holds four samples and a cycle decodes two, so a macro is read at most once
every two cycles.

A word is written when its second pair is added. The new word goes into its
macro's holding register, which drives ``A_DIN``, and the write is issued in
the same cycle. When a read to the same macro is issued in that cycle, the read
takes the port and the write follows one cycle later. Reads come at most every
other cycle, so the holding register is free again when the next word of that
macro arrives. Writes still pending when BIST starts are dropped, because BIST
invalidates every line.

A read can reach the macro before the write of the same word, when a short line
(8 samples, say) is read by the next firing right after it was written. At the
add, the word's macro and address are compared with the last two words written,
and a match takes the newer of them instead of the capture register. Any older
write is in the macro by the time of the read.

Output and credits
~~~~~~~~~~~~~~~~~~

``out_*`` come from the output register. Behind it a skid buffer holds 4 beats,
and a credit count of 5 (output register and skid buffer) throttles the
decoder. A pair that is to be sent takes a credit when it is decoded, and a
beat taken on ``out_ready`` returns one. A pair decoded in one cycle is valid
on ``out_*`` four cycles later, so 5 places keep one beat a cycle flowing while
``out_ready`` is high and hold everything in flight when it falls. A pair of a
suppressed segment takes no credit.

The slice returns queue credits on ``in_release_word`` one cycle after the
decoder takes a beat from the head register, and on ``in_release_head`` one
cycle after it takes a header. Entries dropped by the BIST flush return none,
because the deaggregator holds its counters at their reset values during BIST.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Source
   * - Core
     - ``clk_core``
     - 8.51 ns (117.5 MHz)
     - 0.256 ns
     - Chip clock generator
   * - Link
     - ``clk_link``
     - 8.0 ns (125 MHz)
     - 0.24 ns
     - PHY
   * - Register
     - ``clk_reg``
     - 40 ns (25 MHz)
     - 1.2 ns
     - Host

The three clocks are asynchronous to each other. Setup uncertainty is 3% of the
period and hold uncertainty 50 ps. Each crossing is one of the kinds below and
is bounded by ``set_max_delay`` with ``set_false_path -hold``.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Crossing
     - Signal
     - Scheme
   * - link to core
     - Published write pointer of the link FIFO
     - Held bus behind a synchronized toggle, taken three core cycles after
       its capture and only if the synchronized link state shows no link
       reset by then
   * - core to link
     - Read pointer of the link FIFO
     - Gray code, which moves one entry at a time
   * - link to core, core to link
     - FIFO clear request and acknowledge, and the core's running level that
       ends the link side's release
     - Two-flop synchronizer
   * - link to core
     - Lock, and error events for the counters
     - Two-flop synchronizer, events as toggles
   * - register to core, core to register
     - Request and acknowledge, with address and data held by the request
     - Four-phase handshake
   * - pin to core
     - ``test_mbist_en``
     - Two-flop synchronizer

Each domain has an active-low reset, asserted asynchronously and released
through ``reset_sync``. The link FIFO is the only place where one domain's reset
reaches flops of another domain. There the reset is sent as a request through a
synchronizer, applied on the far side as a synchronous clear and acknowledged,
and both sides leave the clear together. No register of one side takes a value
that the other side's reset has cleared before it knows of that reset: a
captured pointer waits for the link state's synchronizer, and the Gray read
pointer and the publication's acknowledge are held through a core reset. The specification's Resets section
gives what each reset does at the ports.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Held pins
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``test_scan_en`` = 0 (``test_mbist_en`` free at the
       top, into its synchronizer)
     - All three at their functional periods
   * - ``shift``
     - ``test_mode`` = 1, ``test_scan_en`` = 1, all three resets = 1
     - All three clock ports driven at 40 ns by the tester
   * - ``bist``
     - ``test_mode`` = 0, ``test_scan_en`` = 0, ``test_mbist_en`` = 1
     - Core at 8.51 ns, link and register at their functional periods

The port budgets count from the mean arrival of the clock at the registers. The
last column is what remains inside the block after the budget and the setup
uncertainty. The test pins' budget applies in ``shift``, the others in ``func``
and ``bist``.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``link_data``, ``link_valid`` (west)
     - ``clk_link``
     - 3.2 ns input
     - 8.0 - 3.2 - 0.24 = 4.56 ns
   * - ``bf_*`` outputs (east)
     - ``clk_core``
     - 4.3 ns output
     - 8.51 - 4.3 - 0.256 = 3.95 ns
   * - ``bf_ready`` (east)
     - ``clk_core``
     - 4.3 ns input
     - 3.95 ns
   * - ``reg_*`` (south)
     - ``clk_reg``
     - 16 ns
     - 40 - 16 - 1.2 = 22.8 ns
   * - ``test_*`` (south)
     - shift clock, 40 ns
     - 20 ns (50%)
     - 40 - 20 - 1.2 = 18.8 ns

The flow times the top with ``constraints/dcmp_top.flow.sdc``, which reads
the functional file and adds a slew limit of 0.8 ns and a capacitance limit of
0.15 pF. Nets
that run past the slices detour around their outlines, so the placement
estimate can read less than half of the routed capacitance, and a weak driver's
delay then swings by up to 1 ns between the estimate and the extraction. The
tighter limits give such nets strong drivers. The slice's flow reads its
functional file as it is.

The east budget is split at the slice boundary. Of the 3.95 ns on the east
outputs, the slice keeps 2.95 ns from its output register to its pins, and
1.0 ns is left for the wire and port buffer in the top's east region. On its
west edge the slice allows 3.0 ns outside for its inputs and 4.0 ns for its
outputs, which covers the top's flops in the west strip up to about 0.3 mm
away.

Queue latches
~~~~~~~~~~~~~

Each word entry of the slice's input queue is a ``latch_register``. Its clock
gate takes ``clk_core`` itself and samples the write enable while the clock is
low at the end of the write cycle, as for a gated register. The enable is
``stage_word`` and the entry's bit of the write pointer (``write_select``),
both registers. The entry's latches are open in the high phase after the write
cycle and close at the falling edge.

The input stage (``stage_data``) changes at the rising edge at which the entry
opens, so the staged word reaches the entries through ``hold_latch``. Its 128
latches are transparent while ``clk_core`` is low, take ``stage_data`` in the
low phase and close at the rising edge, which holds the word through the high
phase in which the entry is open. The hold latch and an entry together act as
a flop that takes the staged word at the rising edge that ends the write
cycle, as a gated register would.

Both pointers are one-hot. Each has 95 flops that reset to entry 0 and rotate
by one place on each store (``write_select``) or take (``read_select``). The
head register (``u_beat``) loads the AND-OR of every entry with its read
pointer bit. Each pointer bit therefore drives one clock gate's enable or the
128 gates of one entry, and no bit fans out to all 95 entries.

The clock tree reaches the word latches through their gates like any gated
register, and the hold latches are sinks of the ungated tree. Static timing
checks the paths below by the usual latch rules, with no exception.

.. list-table:: Queue latch paths at 8.51 ns
   :header-rows: 1
   :widths: 22 18 24 20 16

   * - Path
     - Launch
     - Capture
     - Time
     - Hold check
   * - Write enable (``stage_word``, ``write_select``) to the entry's clock gate
     - Rising edge
     - Next rising edge, where the gate stops sampling
     - One cycle, 8.51 ns
     - Rising edge
   * - ``stage_data`` to the hold latch
     - Rising edge
     - Falling edge, where the hold latch opens, up to the next rising edge,
       where it closes
     - Half a cycle, and up to one cycle with borrowing
     - Rising edge, where the hold latch closes
   * - Hold latch to the entries
     - Falling edge, where the hold latch opens
     - Rising edge, where the entry opens, up to the falling edge, where it
       closes
     - Half a cycle, and up to one cycle with borrowing
     - Falling edge, where the hold latch reopens and the entries close
   * - Entry through the AND-OR to the head register
     - Rising edge, where the entry opens, or later by the time borrowed at
       the entry
     - Next rising edge
     - One cycle less the time borrowed at the entry
     - Rising edge
   * - ``read_select`` through the AND-OR to the head register
     - Rising edge
     - Next rising edge
     - One cycle, 8.51 ns
     - Rising edge

The hold check at the falling edge sets a rule for the clock tree. There the
hold latch reopens while the entries close, so an entry's gated clock must not
lag the hold latch's clock by more than the hold latch's delay and its wire to
the entry.

An entry can be read in the cycle in which it opens. Take the head register
holding one beat, the store empty and the next beat in the input stage in
cycle c. When the decoder does not take the head beat in c, the staged beat is
written to the next entry, which opens in the high phase of c+1. When the
decoder takes the head beat in c+1, the head register loads the new beat from
that entry while it is open. The read path is therefore timed from the entry's
opening, and any time that the hold latch's path borrows at the entry comes off
the read path's cycle.

Scan
~~~~

Every flop is scanned. The flow swaps every flop for its scan twin before the
power grid and stitches the chains after global placement, in bands of ten
rows swept in alternating directions. No chain crosses a clock domain, so no
lockup latch is needed, and a synchronizer's first stage is always followed by
its own second stage, so no chain ends on it. Clock gates are transparent
while ``test_mode`` is 1, except those of the queue's word latches. Chains are
numbered as ``test_scan_in``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level and clock
     - Flops
   * - 0, 1
     - Top, ``clk_link``
     - 2,461 and 2,460
   * - 2
     - Top, ``clk_core``
     - 1,611
   * - 3
     - Top, ``clk_reg``
     - 46
   * - 4+3s to 6+3s
     - Slice s, ``clk_core``
     - 853, 852 and 852

The link domain holds 4,921 of the top's 6,578 flops, 4,160 of them the link
FIFO's storage, so the top's link chains are the longest. Shift time follows
them, 2,461 x 40 ns = 98.4 us a load at 25 MHz. The slice's chains divide the
2,557 flops of the synthesis of commit 5598ab4, whose slice RTL is that of
commit 052daa3, the 190 flops of the two pointers included. The slice's chains
have not been counted on a stitched netlist.

The input queue's word store has no production test, so the requirement of
full scan is not met for it. In each slice the 12,160 word latches, the 128
hold latches, the 95 word clock gates and the AND-OR read are outside the scan
chains, and memory BIST covers only the line SRAMs. The word gates' test
enables are tied low, so ``test_mode`` does not open them, and scan shift and
capture write an entry only when its enable, decoded from scanned flops,
selects it. A scan pattern does not know what the latches hold, so a fault in
the write-enable decode or in the read pointer's gates only changes which
unknown word is written or read, and is not observed either. The testbench
runs that fill and drain the queue exercise the store in simulation, which is
no test of a manufactured part. A March test of the store under ``mbist_en``,
written through the hold latch and read through the AND-OR into the head
register, would cover it, and is not built.

Buffer sizing
-------------

The probe sends one 64-sample frame for each channel every 3.2 us, the 32
frames of a period back to back in channel order, and fills the rest of the
period with idle words. A period is 400 link cycles and 376 core cycles. A
frame of P payload words (P = 1 to 20) takes P + 2 link words, 1 + ceil(P/2)
link FIFO entries, and ceil(P/2) queue words and one header in its slice. A
period can carry 400 words of frames. The alignment marker takes one word in
2,048, about one period in 5.1, and a period that carries it has room for 399.
The channel map can be any one-to-one map of the 32 channels onto the slices'
local channels. At reset it is striped (slice = channel mod 4).

With equal codewords of L bits a frame has P = L words, so 32 (L + 2) <= 400
allows L up to 10. Mixed frames average at most 10.5 bits a codeword, but one
slice's eight channels can send 20-bit escapes while the other 24 send short
codewords.

The 40-bit window holds any two codewords, because none is longer than 20
bits, so each cycle decodes a pair and the codewords of a 64-sample frame take
32 cycles. A slice's eight frames take 256 of the 376 core cycles of a period,
which is the ratio of the 160 MS/s that a slice needs to the 235 MS/s that it
can deliver.

A payload may be longer than its codewords need, and the unpacker discards
each beat that the codewords do not reach, one a cycle, before it starts the
next segment. The codewords always reach the first beat, so a frame of P words
takes at most 32 + ceil(P/2) - 1 cycles, 41 cycles at P = 19 or 20. A frame
whose codewords all lie in its first beat is called padded below, and the
sizing charges it this bound. The unpacker as built takes the second beat into
its free slot while it decodes the first, and spends one cycle less. Eight
padded frames of P = 20 take 328 of the 376 cycles of a period, which still
keeps a slice ahead of its traffic.

Slice queue
~~~~~~~~~~~

The queue holds 96 words of 128 bits and 16 headers, the head registers
included, and the deaggregator's credits start there. A frame is sent only
when its whole frame of words and one header are free, and is dropped
otherwise, so the queue must hold the largest backlog that the traffic can
build. The decoder takes the frames of its slice in order of arrival, and the
slice returns the credit of each word and header as the decoder takes it.

A slice falls behind while its frames arrive more often than one every 32 core
cycles (34.0 link cycles). The worst backlog builds when a slice's frames are
the shortest late in one period and the longest early in the next. Take the
slice's channels adjacent (channel c on slice c div 8 puts slice 3 on channels
24 to 31). Its eight frames of P = 1 end a period of 400 words, 3 link words
apart, and leave 256 cycles of decoding behind them. In the next period the
other 24 channels send P = 1 (72 link words), and the slice's eight frames of
P = 19 follow, each 10 queue words in 21 link words. The last of them ends
261 link cycles (245 core cycles) after the first short frame, before the
decoder has finished the short frames, which take 256 cycles. The queue then
holds all 80 words of the long frames.

``model/queue_sizing.py`` gives the words and headers that each order needs,
including the frame that arrives, and the drops with the queue as built. It
follows each frame's P + 2 link words, ceil(P/2) queue words and 32 cycles of
decoding, with the slow paces of the timing bounds for the publish, header
and credit-return delays. Periods carry 400 words of frames, except in the
orders of the queue-order run, which keep to 399 as the run sends them. Each
order gets two counts. Taken as decoded, a frame frees its header and words as
the decoder takes them, which is how the slice returns credits. Held whole, a
frame keeps its header and all its words until the whole frame is released,
which is the bound that the testbench holds its cases to. The figures are
estimates to within a word or two.

The script takes frames of two kinds. In a dense frame the codewords fill the
payload, and its words are freed in step with its 32 cycles of pairs. In a
padded frame the codewords lie in the first beat, which is freed as decoding
starts, and the other ceil(P/2) - 1 words are freed one a
cycle after the last pair. A padded frame holds its words longer and delays
every frame behind it, so for any order the padded count is at least the
dense one. The testbench also lets frames arrive at the fast paces. The
script's spread search covers this with the late period's frames at the slow
paces and the early period's at the fast ones, 19.5 link cycles earlier, and
no frame overtakes the one before it.

.. list-table:: Queue needed by frame order, dense frames
   :header-rows: 1
   :widths: 36 22 10 10 11 11

   * - Frame order
     - Map
     - Words, taken as decoded
     - Words, held whole
     - Headers, taken as decoded
     - Headers, held whole
   * - Equal codewords, L = 1 to 10 bits
     - Any, worst with a slice's frames back to back
     - 29
     - 30
     - 5
     - 6
   * - Worst mix: one slice's eight frames of P words, the other 24 of
       P = 1
     - Striped
     - 22
     - 30
     - 3
     - 3
   * - Worst mix
     - Any, the busy slice's frames back to back
     - 39
     - 45
     - 7
     - 8
   * - Three shortest frames, then five of P = 19, back to back
     - Any
     - 49
     - 50
     - 7
     - 8
   * - The shortest frames, late in one period and early in the next
     - Any
     - 35
     - 42
     - 12
     - 13
   * - The shortest frames late in one period, then eight of P = 19 or 20
       early in the next
     - Channels 24 to 31 on one slice
     - 80
     - 81
     - 10
     - 11
   * - Seven shortest frames and one of P = 5 late, then eight of P = 19
       early (order D)
     - Channels 16 to 23 on one slice
     - 81
     - 83
     - 8
     - 9
   * - Seven shortest frames and one of P = 17 late, then eight of P = 19
       early (order E)
     - Channels 16 to 23 on one slice
     - 80
     - 89
     - 8
     - 9

The script then searches three families of orders, in about 45 seconds:

- the shortest frames late in one period, then frames of P = 1, 19 or 20 early
  in the next, under every placement of a slice's channels that forms at most
  three runs in the channel order (50,425 placements). With
  ``--every-placement`` it takes all 10,518,300 placements, in about
  nine minutes, and finds the same figures;
- 585,225 pairs of periods with a slice's channels adjacent, in which each
  period's frames of the slice are a few of P = 1 followed by frames of one
  size (153 patterns a period), the other frames as long as the period allows
  in the first period and the shortest in the second;
- 200,000 random orders of three periods under random maps.

.. list-table:: Worst orders found by the searches
   :header-rows: 1
   :widths: 34 24 10 10 11 11

   * - Search
     - Frames
     - Words, taken as decoded
     - Words, held whole
     - Headers, taken as decoded
     - Headers, held whole
   * - Placements
     - Dense or padded
     - 80
     - 81
     - 12
     - 13
   * - Pairs of period patterns
     - Dense
     - 81
     - 90
     - 12
     - 13
   * - Pairs of period patterns
     - Padded
     - 89
     - 90
     - 12
     - 13
   * - Pairs of period patterns
     - Padded, arrivals spread
     - 89
     - 90
     - 13
     - 14
   * - Random orders
     - Dense
     - 44
     - 49
     - 6
     - 7
   * - Random orders
     - Padded
     - 48
     - 51
     - 6
     - 7

The worst order for words is seven shortest frames and one of P = 19 late in
one period, then eight of P = 19 early in the next, all padded. It needs 89
words taken as decoded and 90 held whole. The worst for headers is the
shortest frames late in one period and early in the next, which need 14
headers held whole with the arrivals spread. The queue of 96 words and 16
headers therefore covers the held-whole bound with 6 words and 2 headers to
spare. Each effect adds little on its own. The 400-word period raises the
dense held-whole count from 89 to 90 words, padding raises the count taken as
decoded from 81 to 89, and the spread adds one header.

The script ends with these lines.

.. code-block:: text

   queue search: pairs of period patterns, a slice's channels adjacent, padded frames, arrivals spread ...
   queue search: 153 patterns a period, 585225 orders
   queue search: 89 words (late [1, 1, 1, 1, 1, 1, 1, 19], early [19, 19, 19, 19, 19, 19, 19, 19], from channel 14)
   queue search: 90 words held whole (late [1, 1, 1, 1, 1, 1, 1, 19], early [19, 19, 19, 19, 19, 19, 19, 19], from channel 14)
   queue search: 13 headers (late [1, 1, 1, 1, 1, 1, 1, 1], early [1, 1, 1, 1, 1, 1, 1, 1], from channel 16)
   queue search: 14 headers held whole (late [1, 1, 1, 1, 1, 1, 1, 1], early [1, 1, 1, 1, 1, 1, 1, 1], from channel 16)
   queue search: random orders, dense frames ...
   queue search: 200000 random orders of three periods: 44 words, 49 words held whole, 6 headers, 7 headers held whole
   queue search: random orders, padded frames ...
   queue search: 200000 random orders of three periods: 48 words, 51 words held whole, 6 headers, 7 headers held whole
   queue bound: 89 words and 13 headers taken as decoded, 90 and 14 held whole, 6 words and 2 headers under the queue as built

Word store
~~~~~~~~~~

The 95 word entries behind the head register are latch registers, because a
store of scan flops of that size does not fit the slice. A 128-bit latch entry
is 128 latches (``sg13g2_dlhq_1``, 30.84 um2), one clock gate
(``sg13g2_slgcp_1``, 30.84 um2) and the tie cell on the gate's scan enable
(7.26 um2), 3,986 um2 in all. A flop entry is 128 scan flops
(``sg13g2_sdfrbpq_1``, 63.50 um2), each with a tie cell on its reset pin,
9,057 um2 before its enable logic. The 95 latch entries take 378,692 um2, and
the hold latch ahead of them, 128 ``sg13g2_dllrq_1`` (29.03 um2) with a tie
cell each on ``RESET_B``, takes 4,645 um2. As flop entries they would take
860,461 um2 before their enable logic, more than the whole synthesized slice.
The 15 header entries are gated registers.

A latch with a reset pin (``sg13g2_dlhrq_1``, 27.22 um2) is smaller, but its
reset pin needs a tie cell, and the slice gives every tied pin a tie cell of
its own. With it, each bit would take 34.47 um2 against 30.84 um2.

.. list-table:: Slice with each word store
   :header-rows: 1

   * - Item
     - 36 words in flop entries
     - 96 words in latch entries
   * - Synthesis, commit
     - 60d3954
     - 5598ab4
   * - Cells
     - 47,555
     - 50,113
   * - Buffers
     - 12,607
     - 6,936
   * - Flops
     - 6,858
     - 2,557
   * - Latches
     - 0
     - 12,160 ``sg13g2_dlhq_1`` and 128 ``sg13g2_dllrq_1``
   * - Clock gates
     -
     - 129
   * - Synthesized area
     - 684,548 um2
     - 814,300 um2

The slice's RTL of commit 052daa3 is that of commit 5598ab4, and the synthesis
of 5598ab4 (``flow/1_synth.tcl``) also has 2,795 inverters, and its 2,557 flops include
the 190 of the two pointers. The cell count leaves out the tie cells, and
without the buffers it is 50,113 - 6,936 = 43,177 cells, within the ``size``
check's limit of 51,000. That limit is 1.5 times the 34,000 cells in the
slice's locked limits (``signoff/dcmp_slice.limits.toml``), set there at twice
the requirement's estimate of 17,000 cells for the slice.

The slice's outline is frozen by the locked die area, so its core stays
3,796.32 x 612.36 um (2,324,714 um2) whatever the queue. At 56% the core holds
701,430 um2 of routed cells beside the four macros. The slice with 36 flop
words routed at 67.3% of it (runs 37 and 38). The 96-word slice fills 63% of
it after placement and 68% after detailed routing, with the word gates' own
clock trees below (run 42), so the utilization target is not met. The miss
stands in ``signoff/pending`` as ``utilization_dcmp_slice``.

The clock of the word entries needs a structure of its own. Each entry is one
gated net of 128 latches, and placement lays the store out by bit: the 95
latches of one bit lie within about 195 x 75 um, while the 128 latches of one
entry spread over about 1,800 x 363 um. Left to the tree builder, every entry
got an H-tree of about 55 buffers over the whole store, about 186,000 um2 of
tree, and the slice filled 72% of its core after the clock-tree stage and
failed global routing (``runs/latch_queue_run.rst``). Holding the entries as
rows during placement only moved the spread to the bits' nets.

The tree stage therefore holds the 95 word gates and their latches out of the
tree builder (``spread_clock_gates`` in ``flow/dcmp_slice/settings.tcl``).
Once the registers' tree is built, each entry's latches are split in halves
across the longer side into parts of 8, each under a ``sg13g2_buf_4`` at its
centre, with two ``sg13g2_buf_8`` above them and one more at the gate. The 95
gates take a tree of their own, split the same way under ``sg13g2_buf_8`` and
reached from the clock port by a repeater every 250 um, so that no buffer of
the registers' tree carries their load. That is 1,844 buffers in all.

The latches must arrive with the registers. The port budgets are referred to
the mean arrival of all register clock pins, of which the 12,160 word latches
are four fifths, and sign-off holds every register on a port path within
0.5 ns of that mean at each corner. The side whose mean arrives earlier at the
slow corner therefore takes a chain of ``sg13g2_buf_8`` at its root, once at
the tree stage on placement estimates and again in the ECO stage on the
extracted wires (``flow/spread_clock.tcl``). The clock-fix stage then centres
the other registers on the mean of all register clock pins, taking buffers out
of the registers' chain or adding them, so that the earliest and the latest
register stand about equally far from it (``flow/spread_centre.tcl``). Hung on the registers' own tree
buffers instead (run 41), the gates loaded those buffers and spread the port
registers from 3.0 to 4.9 ns at the slow corner.

.. list-table:: Mean clock arrival at the slow corner, run 42 (ns)
   :header-rows: 1

   * - Point
     - Word latches
     - Other registers
     - Chain added
   * - Clock-tree stage, placement estimates
     - 3.800
     - 3.764
     - none
   * - Detailed routing, extracted
     - 4.244
     - 3.716
     -
   * - ECO stage, extracted, after the chain
     - 4.244
     - 4.262
     - 7 ahead of the registers
   * - ECO stage, extracted after its reroute
     - 4.269
     - 4.416 (4.227 to 4.867)
     -
   * - Clock-fix stage, before its reroute
     - 
     - 3.922 to 4.542, mean of all 4.240
     - 3 removed

The chains at the registers' root delay the SRAMs and every other register
alike, so they add latency but no skew among them.

Queue-order run
~~~~~~~~~~~~~~~

The top run ``queue_orders`` (``tests/queue_orders/run.sh``) sends the orders
below, 12 periods each, and reads ``QUEUE_DROP`` after each. It fails on any
dropped frame and runs in ``make ci``, but it is not one of the sign-off
bench's runs. It delivered every frame of orders A to E, with ``QUEUE_DROP``
0 after every order (Verilator), on commits 8189990, e9a979c, 5598ab4 and
a22dd1e, and the slice's RTL of commit 052daa3 is that of 5598ab4.

The run's codewords fill each payload, and the table gives the script's counts
for those dense frames, with the drops at 96 words both taken as decoded and
held whole. With every frame padded, the script still drops nothing at 96
words. The most it then needs is 88 words taken as decoded and 89 held whole,
in order E, and 11 headers taken as decoded and 12 held whole, in order B.

.. list-table:: Frame orders of the queue-order run (12 periods each)
   :header-rows: 1
   :widths: 6 14 44 12 12 12

   * - Order
     - Map
     - Periods
     - Taken as decoded
     - Held whole
     - Drops at 96 words
   * - A
     - Striped
     - Alternating. First 399 words: channels 2, 6, ..., 30 (slice 2) send
       P = 1, the others P = 14 for channels 0 to 19 and P = 13 for 20 to 31.
       Second 172 words: channels 18, 22, 26 and 30 send P = 20, all others
       P = 1.
     - 37 words, 4 headers
     - 40 words, 5 headers
     - 0
   * - B
     - Channel c on slice c div 8
     - Alternating. First 399 words: channels 0 to 8 send P = 13, 9 to 23
       P = 14, 24 to 31 P = 1. Second 248 words: channels 0 to 23 send P = 1,
       24 to 31 P = 20.
     - 80 words, 10 headers
     - 81 words, 11 headers
     - 0
   * - C (b = 1, 2 or 3)
     - Channel c on slice c div 8
     - Every period: channels 8b + 3 to 8b + 7 send P = 20, all others P = 1.
     - 48 words, 7 headers
     - 50 words, 8 headers
     - 0 for each b
   * - D
     - Channel c on slice c div 8
     - Alternating. First 399 words: channels 0 to 14 send P = 20, 15
       P = 15, 16 to 22 P = 1, 23 P = 5, 24 to 31 P = 1. Second 240 words:
       channels 16 to 23 send P = 19, all others P = 1.
     - 81 words, 8 headers
     - 83 words, 9 headers
     - 0
   * - E
     - Channel c on slice c div 8
     - Alternating. First 399 words: channels 0 to 14 send P = 20, 15
       P = 3, 16 to 22 P = 1, 23 P = 17, 24 to 31 P = 1. Second 240 words as
       in D.
     - 80 words, 8 headers
     - 89 words, 9 headers
     - 0

Link FIFO
~~~~~~~~~

The link FIFO fills by at most 2 entries in 3 link cycles (P = 1), which is
0.71 entries a core cycle, and the deaggregator reads one entry a cycle.
Published frames therefore drain faster than they arrive. The FIFO holds at
most the frame being written, which is not yet published (at most 11 entries),
the last published frame while its pointer crosses and drains (at most 11), and
the few entries written during the crossing, so at most 22 + 3 = 25 of 32
entries. With the largest frames back to back the peak is 15 entries, because
the next frame is written at half an entry a link cycle while the last one
drains at one a core cycle. The spare entries absorb short pauses of the
deaggregator, such as the four cycles before it resumes after BIST.

You can repeat the figures of the queue and the FIFO for another frame order
from three numbers a frame: P + 2 link words, 1 + ceil(P/2) FIFO entries and 32
cycles of decoding, or 32 + ceil(P/2) - 1 for a padded frame.

Throughput runs
~~~~~~~~~~~~~~~

The same arithmetic sets the throughput run. Four slices at two samples a cycle
take 8 samples a core cycle, and the link brings 64 x 125 / 117.5 = 68.1 bits
a core cycle. With 2 bits a sample of header and trailer, codewords must
average 6.5 bits or less, so the workload run uses codewords of 6 bits or less
and sends periods faster than real time. The maximal-toggle run sends 20-bit
escapes at full link rate, 22 link words for 64 samples, which gives
125 x 64 / 22 / 4 = 90.9 MS/s a slice, or 0.77 samples a core cycle.

Floorplan
---------

The floorplan scripts derive each outline from the synthesized netlist every
time they run. The growth allowance below was measured on the first routed
databases, and the outline it gives is the one fixed at RTL freeze.

Utilization is the placed standard-cell and macro area over the partition's
core area, without fill, once the design is routed. For the top it is the top's
cells over the rows left to them, which is the core less the slice outlines,
their keep-outs and the plain channels.

Sizes
~~~~~

The cell area is measured without the buffers that ABC inserts, which the
floorplan removes. Two additions are known from the netlist: the scan twin of
every flop, and the tie cells. Every flop of the kit has a reset pin, so each
flop without a reset needs a tie cell on it. The slice gives each such pin a
tie cell of its own, about 9% of its cell area. At the top, where 5,907 flops
of the link FIFO have no reset, pins within a square of 40 um share a tie cell
up to the fanout limit of 8, and the floorplan counts one tie cell for every 8
tied pins. The clock tree, repair and hold buffers then add 28% to the slice's
area by the end of routing (19% after detailed placement), and 32.2% to the
top's (21% after detailed placement). Cells and macros fill 56% of the slice's
core once routed, and the top's cells 56% of its rows. The table gives the
figures of RTL freeze. The slice's input queue has grown since, and the Word
store section gives run 40's figures for it in the frozen core.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - Synthesized cells
     - 434,719 um2
     - 428,024 um2
   * - Scan twins and tie cells
     - 113,204 um2 (26%)
     - 100,859 um2 (24%)
   * - Growth to the routed design
     - 153,418 um2 (28%)
     - 170,300 um2 (32.2%)
   * - Cells once routed
     - 701,341 um2
     - 699,183 um2
   * - Macros
     - 4 x 150,102 = 600,410 um2
     -
   * - Core (slice) or top region, at 56%
     - 2.325 mm2
     - 1.286 mm2, with 37,949 um2 of rowless keep-outs beside the slices,
       so 1.248 mm2 of rows

The slice's height is 162 rows (612.36 um), two macro rows of 191.34 um and a
band of 229.68 um between them. Its width follows from its area, 3,796.32 um in
whole sites. A margin of 16 sites (7.68 um) at each side and 2 rows (7.56 um) at
the top and bottom makes a slice outline of 3,811.68 x 627.48 um.

The top's core is four slice outlines, three plain channels of 10 rows
(37.8 um, the most whole rows within the 40 um limit) and a band of 8 rows
(30.24 um) along the north edge for the supply bus, 2,653.56 um in all. The top
region of 1.286 mm2 over that height is 484.8 um wide. Less the east region of
24 um (50 sites, one column of port buffers) it asks for a west strip of
461.28 um in whole sites, which also leaves room for the 116 south pins at
four Metal2 tracks each. The die is then 4,312.32 x 2,668.68 um or 1.62:1,
2.88 um narrower than the outline of 4,315.20 x 2,668.68 um frozen at RTL
freeze. The floorplan stops the strip at the outline's width wherever the
allowance asks for more. The slice's 162 rows
were chosen to give that ratio, because the slice's height sets the die's height
and its area then sets the width.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 4,312.32 x 2,668.68 um (11.51 mm2), inside the frozen outline of
       4,315.20 x 2,668.68 um
   * - Slice outline
     - 3,811.68 x 627.48 um, core 3,796.32 x 612.36 um (162 rows)
   * - Band between the macro rows
     - 229.68 um
   * - Top's west strip
     - 461.28 um
   * - East region
     - 24 um
   * - Channels between slices
     - 37.8 um (10 rows)
   * - North supply band
     - 30.24 um (8 rows)

The first outline allowed 12% for the growth. Routed, it gave 59.9% in the slice
and 66.1% in the top (runs 6 and 7), which set the slice's 28%. The top grew by
40.6% in run 16 with a tree of 16-fold buffers and a tie cell a pin, and its
smaller tree and shared tie cells gave 30% on the probe of run 17
(``runs/top_clock_tree.rst``). Run 18 then grew by 35.9%. With the hold
margins moved to the clock-fix stage, run 23 grew by 31.3% and filled 55.3%
of the outline's strip (464.16 um), and a strip of 458.40 um filled 56.9% in
run 24 (``runs/top_reset_anchor.rst``). The 32.2% above puts the strip between
them. At that strip runs 26, 27 and 28 grew by 30.6%, 31.4% and 31.1% and
filled 55.3%, 55.7% and 55.5% (``runs/slice_clock_pins.rst``). The floorplan check projects the cell area of an earlier stage to the routed design with the
growth still to come, so a placed database is held to the same 56%.

Slice
~~~~~

Inside a slice the four macros form a 2x2 block at the east end, the two of a
pair two keep-outs apart. Their signal pins (348 a macro) lie along one long
edge. The north pair is R0 and the south pair MX, so all four pin edges face the
band, which holds the capture registers, the prediction adders and the holding
registers, with the output register at its east end. Two rows of keep-out
surround each macro, and soft blockages four rows deep in front of each pin
edge keep global placement off the pins' escape on Metal2 and Metal3. Repair
and legalization may still use them. No region is fenced for the logic.

The west pins (``in_*``, ``ctl_*``, ``mbist_*``, ``test_*``, clock and reset)
are spread over the whole west edge, and ``out_*`` leave on the east edge in
front of the band. Signals route on Metal2 to Metal5, and Metal1 is left to the
cell pins and rails.

Top
~~~

The four slices stand at one x, all R0, slice 0 at the north, with two rows of
keep-out round each. The channels are hard-blocked. They hold no cells and carry
no signals, because each slice connects only at its west and east edges. The
top's logic fills the west strip. The east region holds only the 184 output and
4 input port buffers of ``bf_*``.

The lane pins (``link_*``, ``clk_link``, ``rst_link_n``) are spread in bit
order over the north half of the west edge. Field s of each ``bf_*`` bus
leaves the east edge directly east of slice s's output pins. The register port,
``clk_core``, ``rst_core_n`` and the test pins sit on the south edge under the
strip.

Power grid
----------

The supply enters at five VDD and five VSS taps on TopMetal2 along the north
edge, where the chip's core ring lands. TopMetal1 runs north to south and
TopMetal2 east to west. Each slice's TopMetal1 straps are its supply pins, and
its abstract obstructs TopMetal1 only where they are. The top runs its own
TopMetal1 straps over the whole die in the gaps between the slices' straps,
joins the taps through a TopMetal2 bus along the north edge, and crosses the
die with TopMetal2 straps that land on both sets of TopMetal1 straps. The
current for the southern slices therefore flows in the top's thick metal, and
the slices keep Metal5 for signals outside the macros.

.. list-table:: Grid as built
   :header-rows: 1
   :widths: 10 14 40 36

   * - Level
     - Layer
     - Shapes
     - Connects
   * - Slice
     - Metal1
     - 0.44 um rails along every row
     - Cells, with via stacks up to TopMetal1
   * - Slice
     - Metal5
     - Straps 2.2 um wide at a 14.0 um pitch, east to west over each SRAM
       only, 13 or 14 a net on each macro
     - The SRAMs' Metal4 supply pins, and TopMetal1 above
   * - Slice
     - TopMetal1
     - VDD and VSS pairs of 4.0 um straps, 4.0 um apart, at a 75.6 um pitch,
       49 pairs over the full height. A pair takes 12 um of every 75.6 um.
     - The slice's supply pins
   * - Top
     - Metal1
     - 0.44 um rails along every row of the top region
     - The top's cells
   * - Top
     - TopMetal1
     - 55 pairs of 10.0 um straps, 4.0 um apart, at the same 75.6 um pitch
       over the full die height, centred in the gaps between the slices'
       pairs (19.8 um clear of them)
     - Rails, bus and TopMetal2 straps
   * - Top
     - TopMetal2
     - 47 pairs of 6.0 um straps, 6.0 um apart, at a 53.55 um pitch (12 pairs
       for each slice pitch of 642.6 um, one pair centred in each channel)
     - Both sets of TopMetal1 straps
   * - Top
     - TopMetal2
     - North bus of two 10 um rails 5 um apart, VDD on the outside
     - Every TopMetal1 strap of the top
   * - Top
     - TopMetal2
     - Ten taps 20 um wide from the die's north edge to their own rail,
       VDD and VSS in turn from the west, the taps of each net 831.6 um apart.
       The VSS taps pass through gaps in the VDD rail.
     - Chip core ring

The top joins the slices through a grid on the slice instances that adds only
the vias from their TopMetal1 pins to its TopMetal2 straps. ``check_power_grid``
finds every strap, macro and tap connected for VDD and VSS at both levels, after
the grid stage and again after placement.

The top's TopMetal1 straps carry the southern slices' current from the north
bus, so they set most of the top's share of the drop. At the slices' 4 um width
the grid analysis on runs 6 and 7 read 1.253% for the top at the BIST power,
against its 1.0% share. At 10 um they read 0.920% (run 11), and the figures of
the final run are in the README.

A slice's cells reach its straps only through the via stacks where a rail
crosses a TopMetal1 strap. The 0.44 um rail takes one row of cuts and the 4 um
strap ten, so each stack has ten cuts on Via1 to Via4. At the bar of 0.010 mA
a cut (70% of the kit's limit) a stack carries 0.100 mA, which at 1.25 times
the workload and 1.2 V is 96 uW of cells on the rail beside it, shared with
the stack a pitch away. A sg13g2_buf_16 of the clock tree takes 20 to 70 uW in
either sizing workload, so three or four of them on one rail beside a stack
overload it, although the grid as a whole has ample room. Run 37's tree did
this at two stacks (118% and 112% of the bar). Wider straps would give more
cuts, but at 6 um they cost the slice 0.25 ns of routed setup (run 17). Run
38 therefore moved the heaviest cells off any stack over 85% of its bar in
the grid analysis, an even number of rows to a rail with room, in a grid ECO
stage after the clock-fix stage. That stage and its moves are kept in
``eco/`` for the layout of run 38 (``eco/README.rst``), and the build of the
latch design has no such stage.

Sizing estimates
~~~~~~~~~~~~~~~~

The figures in this part rest on the typical-corner SRAM Liberty and on
estimates of the logic's power, and the grid analysis of the two sizing runs
will replace them. The grid is sized for the heavier of two workloads: BIST on
all sixteen macros at once, or the link at full rate with maximal-toggle
residuals in all slices.
Macro power comes from the SRAM Liberty's tables and the workload's activity,
with nothing added. At the typical corner the Liberty charges 68.9 pJ a read
and 80.0 pJ a write. The datasheet's 91.4 uW/MHz is the Liberty's write-through
energy and would count the macros twice.

.. list-table:: Macro power of the sizing workloads (typical, estimate)
   :header-rows: 1

   * - Workload
     - Activity
     - Macro power
   * - BIST (top ``mbist``)
     - March C-, 5 reads and 5 writes an address, one access a cycle on all 16
       macros
     - 16 x 117.5 MHz x (68.9 + 80.0) / 2 pJ = 140 mW
   * - BIST, write-only element (up w0)
     - 512 cycles of writes
     - 16 x 117.5 MHz x 80.0 pJ = 150 mW
   * - Maximal toggle (top ``maxtoggle``)
     - 90.9 MS/s a slice, one read and one write every 4 samples
     - 4 x 22.7 M words/s x 148.9 pJ = 13.5 mW

Logic and clock add about 30 mW in BIST, where traffic has stopped and the
register banks are gated. The functional run spends more in logic, but it would
need about 126 mW more than BIST's logic to overtake it, so BIST is the likely
peak at about 170 mW. This is an estimate. The two sizing runs give both powers,
and the grid analysis names the peak workload and its power.

The limit on static drop is 2% per rail at 1.25 times the peak power. Drop is
linear in current, so that is 2% / 1.25 = 1.6% at the workload's own power,
which is how the drop analysis reads it. The 1.6% is shared between the levels,
because their drops add.

.. list-table:: Drop budget per rail at 1.2 V
   :header-rows: 1

   * - Level
     - Path
     - At the workload's power
     - At 1.25 times
   * - Top
     - Taps to the slices' pins and the top's cells
     - 1.0% (12.0 mV)
     - 1.25% (15.0 mV)
   * - Slice
     - Its pins to its cells and macros
     - 0.6% (7.2 mV)
     - 0.75% (9.0 mV)
   * - Block
     - Taps to all cells and macros
     - 1.6% (19.2 mV)
     - 2.0% (24.0 mV)

At 1.25 x 170 mW = 212.5 mW the block draws 177 mA from each rail at 1.2 V,
35.4 mA through each tap (estimate). At the workload's power each rail
carries 142 mA. Of the top's 12 mV, about 8 mV is left to the TopMetal1 run
from the north bus to the southern slice, and the rest to the bus and the vias.
With the load spread evenly down the 2.58 mm height, that drop is R I H / (2 w),
where R is 0.021 ohm a square and w the total strap width of one rail. So
w >= 0.021 x 142 mA x 2,578 um / (2 x 8 mV), about 480 um for each rail. As
built, the top's straps give 55 x 4.0 = 220 um a rail over the whole height.
Over a slice its own 49 straps add 196 um, joined to the top's by every
TopMetal2 strap, which makes 416 um, and only across the channels and the north
band does the top's 220 um carry the current alone. By this estimate the
straps fall somewhat short of 480 um, and the drop analysis will show whether
the top's TopMetal1 straps must be widened.

Current density in every strap, via and tap stays under 70% of the technology
LEF's ``DCCURRENTDENSITY`` at 1.25 times the peak power. The LEF gives the limit
per um of width for metal and per cut for vias. With the estimate above, a
slice draws 41.7 mA a rail (four macros at 8.75 mW and about 5 mW of logic,
times 1.25) and a macro 9.1 mA.

.. list-table:: Current density at 1.25 times the estimated peak
   :header-rows: 1
   :widths: 12 14 12 36 26

   * - Layer
     - LEF limit
     - 70%
     - What it requires
     - As built
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
     - At least 3.2 um of tap width for 35.4 mA
     - Taps 20 um wide
   * - TopVia2
     - 10 mA a cut
     - 7 mA
     - At least 6 cuts where a tap's current turns into TopMetal1
     - Not counted yet
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - At least 17 um in all for 177 mA, far less than drop requires
     - 220 um a rail in the top's straps
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA
     - At least 43 cuts a rail from a slice's pins into its Metal5
     - Not counted yet
   * - Metal5
     - 2 mA/um
     - 1.4 mA/um
     - At least 6.5 um of strap width into each macro
     - 13 or 14 straps of 2.2 um a net, 28.6 um or more
   * - Via4
     - 0.4 mA a cut
     - 0.28 mA
     - At least 33 cuts a rail onto each macro's Metal4 pins
     - Not counted yet

Drop, not current density, sets the straps' width. A Metal5 strap 2.2 um wide
crossing one of the macros' 2.81 um supply pins takes about 20 cuts, and a
macro has 134 VDD and 69 VSS pins, so the vias onto the macros are far from
their limit as well. The place to watch is each tap and the vias below it,
which carry a fifth of the block's current in one spot.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Hazard
     - As built
   * - Bit-pointer loop in one cycle
     - Written and timed first. Two slots and an aligned 40-bit window keep the
       shift to 40 places, the second prefix is decoded at all five places, and
       the pair lengths come from tables loaded per segment. It meets 8.51 ns
       in the placed slice with 0.02 ns to spare.
   * - SRAM read path (6.42 ns of 8.51 at slow)
     - ``A_DOUT`` goes straight into the capture registers, which have no
       multiplexer in front and are enabled in the second cycle after each
       read.
   * - SRAM input hold (``A_DIN`` and ``A_BM`` about 1.05 ns at slow, 0.41 ns
       at fast)
     - The clock-tree stage clocks the macros 0.8 ns ahead of the registers
       around them (``flow/dcmp_slice/settings.tcl``), which also adds margin
       to the read path. Address and control setup (at most 0.97 ns) still
       fits. In run 40 the hold at the macros' address pins was -0.166 ns at
       fast after the clock-tree stage (commit 351d1d3), and that stage's
       repair did not clear it.
   * - Read of a word whose write is still in the pipeline
     - At the add the word's macro and address are compared with the last two
       words written, and a match takes the newer one.
   * - Single-port macro conflicts
     - Reads take the port, and a write that meets a read waits one cycle in
       the macro's holding register. Tested with escapes and with gaps of 0 to
       12 cycles between segments of the two channels of one macro.
   * - Head-of-line blocking in the deaggregator
     - Per-slice queues with credits, a frame for a full queue dropped and
       counted, and the striped channel map.
   * - Queue room for the worst frame orders
     - The queue holds 96 words and 16 headers. With 400-word periods, padded
       frames and the arrivals spread, the worst orders found need 90 words
       and 14 headers held whole, which leaves 6 words and 2 headers spare.
       The script
       drops no frame of orders A to E at 96 words, dense or padded, and the
       queue-order run delivered every frame of A to E on commit 5598ab4,
       whose slice RTL is that of commit 052daa3.
   * - Slice utilization in the frozen outline
     - The latch store keeps the slice's cells within the ``size`` check
       (43,177 of 51,000 at commit 5598ab4). The outline is frozen. In run 40
       the slice filled 63% of its core after placement and 68% after
       detailed routing against the 56% target, with the word entries'
       clocks built outside the tree builder (Word store). The miss is
       listed in ``signoff/pending``.
   * - Hold at the queue's word latches
     - At the falling edge the hold latch reopens while the entries close, so
       the entries' gated clocks must not lag the hold latch's clock by more
       than its delay and wire. Every path of the hold latch and the entries
       is timed by the usual latch rules with no exception. The write enable
       and the read pointer each have a full cycle, and the read of an entry
       a cycle from its opening, less any time borrowed there. The flow's
       extracted timing of run 40 covers these paths, and sign-off has not
       run on them.
   * - Fanout of the queue's pointers
     - Both pointers are one-hot. A bit of the read pointer drives the 128
       gates of one entry in the AND-OR, and a bit of the write pointer the
       enable of one entry's clock gate. A binary read pointer would reach
       the whole 95-to-1 read of 128 bits, about 6,000 pins, and a binary
       write pointer all 95 enables, which must arrive before the gates' own
       clock edge. These paths have no routed slack yet (run 40).
   * - Queue latches without production test
     - Full scan is not met for the store. In each slice the 12,160 word
       latches, the 128 hold latches, the 95 word clock gates and the AND-OR
       read are neither scanned nor covered by memory BIST, and scan cannot
       observe a fault in their write-enable decode or read selects, because
       the latches' contents are unknown to it. Only simulation exercises the
       store.
   * - Paths from the slice's BIST inputs to its stream ports
     - ``in_ready`` and ``out_valid`` fall through the registered flush, so
       ``mbist_en`` has no path to a port.
   * - Southern slices far from the taps
     - The top's TopMetal1 and TopMetal2 straps carry the current. The slice
       grid is not widened into the signal tracks. The straps' widths wait for
       the drop analysis.
   * - Macro pin edges
     - All four face one band with room for the capture and holding
       registers, with soft blockages in front of the pin edges at global
       placement.
