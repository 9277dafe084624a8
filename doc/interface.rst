Interface
=========

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk_link``
     - in
     - 
     - west
     - Link clock from the PHY, 125 MHz
   * - ``rst_link_n``
     - in
     - async
     - west
     - Link domain reset, active low
   * - ``link_data[63:0]``
     - in
     - ``clk_link``
     - west
     - Four 16-bit lanes, lane l in bits 16l+15:16l
   * - ``link_valid``
     - in
     - ``clk_link``
     - west
     - The lanes carry a word in this cycle
   * - ``clk_core``
     - in
     - 
     - south
     - Core clock, 117.5 MHz
   * - ``rst_core_n``
     - in
     - async
     - south
     - Core domain reset, active low
   * - ``bf_valid[3:0]``
     - out
     - ``clk_core``
     - east
     - Slice s has a beat
   * - ``bf_ready[3:0]``
     - in
     - ``clk_core``
     - east
     - The beamformer takes slice s's beat
   * - ``bf_sample0[63:0]``
     - out
     - ``clk_core``
     - east
     - Sample at depth d, slice s in bits 16s+15:16s
   * - ``bf_sample1[63:0]``
     - out
     - ``clk_core``
     - east
     - Sample at depth d+1, slice s in bits 16s+15:16s
   * - ``bf_channel[11:0]``
     - out
     - ``clk_core``
     - east
     - Local channel, slice s in bits 3s+2:3s
   * - ``bf_depth[39:0]``
     - out
     - ``clk_core``
     - east
     - Even depth d, slice s in bits 10s+9:10s
   * - ``clk_reg``
     - in
     - 
     - south
     - Register port clock, 25 MHz
   * - ``rst_reg_n``
     - in
     - async
     - south
     - Register domain reset, active low
   * - ``reg_req``
     - in
     - ``clk_reg``
     - south
     - Request, four-phase handshake with ``reg_ack``
   * - ``reg_write``
     - in
     - ``clk_reg``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - ``clk_reg``
     - south
     - Register index
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - south
     - Write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - south
     - Acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - south
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - static
     - south
     - Scan mode: clock gates open, except those of the slices' queue word
       latches, and reset synchronizers bypassed
   * - ``test_scan_en``
     - in
     - static
     - south
     - Scan shift enable
   * - ``test_scan_in[15:0]``
     - in
     - 
     - south
     - Scan chain inputs: 0 to 3 in the top, 4+3s to 6+3s in slice s
   * - ``test_scan_out[15:0]``
     - out
     - 
     - south
     - Scan chain outputs, numbered as the inputs
   * - ``test_mbist_en``
     - in
     - async
     - south
     - Runs memory BIST while high
   * - ``test_mbist_done``
     - out
     - ``clk_core``
     - south
     - BIST has ended, held until ``test_mbist_en`` falls
   * - ``test_mbist_fail``
     - out
     - ``clk_core``
     - south
     - Some macro failed, valid while ``test_mbist_done`` is high

The behaviour is specified with each clock at its frequency for the mode
(``func`` and ``bist``: 117.5, 125 and 25 MHz; ``shift``: 25 MHz).

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk_core``
     - in
     - west
     - Core clock
   * - ``rst_core_n``
     - in
     - west
     - Core reset from the top's reset synchronizer, active low
   * - ``in_valid``
     - in
     - west
     - Input beat valid
   * - ``in_ready``
     - out
     - west
     - Slice takes the beat. Low in reset and in the first cycle after it,
       from the cycle after ``mbist_en`` rises until BIST ends, and while all
       96 words of the input queue are held
   * - ``in_first``
     - in
     - west
     - The beat is a segment header beat
   * - ``in_data[127:0]``
     - in
     - west
     - Segment header fields or two payload words
   * - ``in_release_word``
     - out
     - west
     - One word entry of the input queue was freed (credit)
   * - ``in_release_head``
     - out
     - west
     - One header entry of the input queue was freed (credit)
   * - ``ctl_line_depth[10:0]``
     - in
     - west
     - Line depth in samples, from the ``LINE_DEPTH`` register
   * - ``ctl_suppressed``
     - out
     - west
     - Pulse for each segment that is decoded but not sent
   * - ``mbist_en``
     - in
     - west
     - BIST active: flush, clear line bits, macros on their BIST ports
   * - ``mbist_men``, ``mbist_wen``, ``mbist_ren``
     - in
     - west
     - BIST memory enable, write enable and read enable for all macros
   * - ``mbist_addr[8:0]``
     - in
     - west
     - BIST address
   * - ``mbist_data``
     - in
     - west
     - BIST write word, all bits equal to this bit
   * - ``mbist_compare``
     - in
     - west
     - The read in this cycle is checked against ``mbist_expect``
   * - ``mbist_expect``
     - in
     - west
     - Expected read word of this cycle's read, all bits equal to this bit
   * - ``mbist_clear``
     - in
     - west
     - Clear the fail bits
   * - ``mbist_fail[3:0]``
     - out
     - west
     - Sticky fail bit of each macro
   * - ``test_mode``, ``test_scan_en``
     - in
     - west
     - As at the top
   * - ``test_scan_in[2:0]``, ``test_scan_out[2:0]``
     - in, out
     - west
     - Scan chains of the slice
   * - ``out_valid``
     - out
     - east
     - Output beat valid
   * - ``out_ready``
     - in
     - east
     - Beamformer takes the beat
   * - ``out_sample0[15:0]``, ``out_sample1[15:0]``
     - out
     - east
     - Samples at depths d and d+1
   * - ``out_channel[2:0]``
     - out
     - east
     - Local channel
   * - ``out_depth[9:0]``
     - out
     - east
     - Even depth d

Registers
---------

``reg_addr`` is a register index. A request is a four-phase handshake. You
raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` when the access is done (``reg_rdata`` is then valid for
a read), you drop ``reg_req``, and the block drops ``reg_ack``. A write has taken
effect in the core domain before ``reg_ack`` rises. Unlisted addresses read zero
and ignore writes, and are acknowledged. Bits outside a register's fields read
zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4443_4D50
     - Identification
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - Bit 0 link lock. Bit 1 BIST running, from ``test_mbist_en`` rising
       until ``test_mbist_done`` rises or an aborted run stops. Bit 2 BIST
       done, bit 3 BIST fail, bit 4 ``DEPTH_REFUSED``. Bit 4 is set by a
       refused write to ``LINE_DEPTH``, and cleared by the next accepted
       write to ``LINE_DEPTH`` and by a core reset
   * - 0x02
     - ``LINE_DEPTH``
     - RW
     - 1024
     - Bits 10:0, line depth in samples. A write whose bits 10:0 are not a
       multiple of 4 from 4 to 1,024 is refused, and the register keeps its
       value
   * - 0x03
     - ``BIST_FAIL``
     - RO
     - 0
     - Bits 15:0, fail bit of macro m of slice s in bit 4s+m
   * - 0x10
     - ``CRC_FAIL``
     - RC
     - 0
     - Frames dropped for a CRC-32 failure
   * - 0x11
     - ``HEADER_FAIL``
     - RC
     - 0
     - Header check failures while in step
   * - 0x12
     - ``FIFO_OVERFLOW``
     - RC
     - 0
     - Frames dropped because the link FIFO was full
   * - 0x13
     - ``LOCK_LOSS``
     - RC
     - 0
     - Losses of lane lock
   * - 0x14
     - ``QUEUE_DROP``
     - RC
     - 0
     - Frames dropped because a slice's input queue lacked room
   * - 0x15
     - ``BIST_DROP``
     - RC
     - 0
     - Frames dropped while BIST was active
   * - 0x16
     - ``CONTINUITY``
     - RC
     - 0
     - Frames that did not follow a known previous frame of their channel
   * - 0x17
     - ``SUPPRESSED``
     - RC
     - 0
     - Segments decoded but not sent
   * - 0x18
     - ``FRAMES``
     - RC
     - 0
     - Frames sent to the slices
   * - 0x20 + c
     - ``MAP`` c
     - RW
     - see text
     - Channel c: bits 4:3 slice, bits 2:0 local channel

Counters are 16 bits wide, saturate at 0xFFFF and are cleared by a write of any
value (RC). When counts and the clearing write meet in one core cycle, the
counter afterwards holds the counts of that cycle (1, or up to 4 for
``SUPPRESSED``, which takes one count from each slice). ``MAP`` c resets to
slice c mod 4 and local channel c div 4. A new map applies to frames that the
deaggregator reads after the write has taken effect. A new line depth applies
to the continuity check of those frames, and to the end-of-line rule of each
segment whose header a slice's decoder takes after then. Two link channels
mapped to one local channel share its line, so you must keep the map one to
one.

A frame counted in ``CRC_FAIL``, ``FIFO_OVERFLOW``, ``QUEUE_DROP`` or
``BIST_DROP`` breaks its channel. A link or core reset, a count in
``LOCK_LOSS`` or ``HEADER_FAIL``, and a stray word that the framer skips while
it hunts, which no counter records, break every channel (the specification's
Framing rules define a stray word). The predicted segments of a broken channel
are then counted in ``SUPPRESSED`` and not sent on ``bf_*`` until a whole key
firing of it has arrived, however many firings were lost (the specification's
Line validity section gives the rule).

Only bits 10:0 of a ``LINE_DEPTH`` write are checked and stored, so a write of
0x1400 is taken as 1,024 and a write of 0x800 is refused. A refused write is
acknowledged as any other, and ``DEPTH_REFUSED`` records the refusal. Because a
write has taken effect in the core domain before ``reg_ack`` rises, a
``STATUS`` read that you issue directly after a refused write returns bit 4
set, with bits 3:0 as they are at that time. Reading ``STATUS`` does not clear
the bit.
