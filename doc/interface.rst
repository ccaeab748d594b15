Deflicker unit interface
========================

This is what is seen at the ports and registers of ``deflicker``. The
behaviour behind them is in the deflicker unit specification.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. Every data and
valid input goes straight into a register, every output comes from a
register, and every valid/ready pair has a two-entry buffer.

===================  =====  ====  ===================================================
port                 dir    bits  description
===================  =====  ====  ===================================================
``clk``              in     1     clock, 120 MHz (25 MHz in scan shift)
``rst_n``            in     1     synchronous reset, active low, at least 2 cycles
``ana_tdata``        in     32    analysis beat, see below
``ana_tvalid``       in     1
``ana_tready``       out    1
``ana_tlast``        in     1     last beat of a line
``ana_tuser``        in     1     first beat of a frame
``cin_tdata``        in     32    correction beat, see below
``cin_tvalid``       in     1
``cin_tready``       out    1
``cin_tlast``        in     1     last beat of a line
``cin_tuser``        in     1     first beat of a frame
``cout_tdata``       out    32    corrected beat
``cout_tvalid``      out    1
``cout_tready``      in     1
``cout_tlast``       out    1     ``cin_tlast`` of the same beat
``cout_tuser``       out    1     ``cin_tuser`` of the same beat
``cfg_data``         in     32    configuration word
``cfg_valid``        in     1
``cfg_ready``        out    1
``cfg_last``         in     1     last word of a packet
``rsp_data``         out    32    response word
``rsp_valid``        out    1
``rsp_ready``        in     1
``rsp_last``         out    1     last word of a response
``scan_en``          in     1     scan shift enable, 0 in functional mode
``scan_in``          in     8     scan chain inputs
``scan_out``         out    8     scan chain outputs
===================  =====  ====  ===================================================

A transfer takes place on a rising edge where valid and ready are both high.
A source may raise valid at any time and holds the beat until it is taken.
The unit may lower ready at any time.

Beat formats
~~~~~~~~~~~~

================  ===========  ==================================================
stream            bits         content
================  ===========  ==================================================
``ana_tdata``     [9:0]        current luma ``c``
                  [25:16]      motion-compensated reference luma ``r``
                  others       ignored
``cin_tdata``     [9:0]        luma ``Y``
                  [25:16]      chroma sample of the pixel (Cb at even ``x``,
                               Cr at odd ``x``)
                  others       ignored
``cout_tdata``    [9:0]        corrected luma ``Y'``
                  [25:16]      chroma sample, unchanged
                  others       zero
================  ===========  ==================================================

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each stream takes one beat per cycle. The analysis stream waits only in the
cases the specification names (a field row not yet written, a statistics
buffer not yet released, the smoother waiting for the correction). The
correction stream waits between frames for its field. A correction beat
accepted in cycle ``t`` appears on ``cout_`` by cycle ``t + 12`` while
``cout_tready`` is high.

Configuration packets
---------------------

A packet is a header word followed by its data words, with ``cfg_last`` on
its last word.

==========  ========  ======================================================
word        bits      content
==========  ========  ======================================================
header      [31:24]   opcode: 0x01 write, 0x02 read
            [23:16]   ignored
            [15:8]    first register address
            [7:0]     word count ``N`` (0 to 255)
data        [31:0]    a write's values, one per register, addresses rising
==========  ========  ======================================================

Every packet gets one response packet, in order. Its header has the same
address and count, and a status code. A read's response carries ``N`` data
words after the header. ``rsp_last`` is on the last word.

==========  ========  ======================================================
word        bits      content
==========  ========  ======================================================
header      [31:24]   status, see below
            [23:16]   zero
            [15:8]    address of the request
            [7:0]     count ``N`` of the request
data        [31:0]    a read's values, addresses rising
==========  ========  ======================================================

========  ===========  =====================================================
status    name         meaning
========  ===========  =====================================================
0x00      OK
0x01      OPCODE       unknown opcode; the packet is discarded up to its
                       ``cfg_last``, and the response has no data words
0x02      ADDRESS      a word addressed a register that does not exist, or
                       wrote a read-only register; that word is ignored and
                       a read returns 0 for it
0x03      LENGTH       ``cfg_last`` came early or late
0x04      VALUE        a write carried an illegal value; that word is
                       ignored
========  ===========  =====================================================

Where a packet has several faults, the status reports the first one met,
in the order of the words.

- Write: data word ``i`` goes to address ``a + i`` when it is accepted. If
  ``cfg_last`` comes on data word ``i < N - 1`` (or on the header of a write
  with ``N > 0``), the words received are written and the status is LENGTH.
  If word ``N - 1`` (the header, when ``N = 0``) lacks ``cfg_last``, the
  following words up to ``cfg_last`` are discarded and the status is LENGTH.
- Read: the header carries ``cfg_last``. If it does not, the words up to
  ``cfg_last`` are discarded and the status is LENGTH, and the ``N`` data
  words are still returned.
- Addresses past 0xFF wrap to 0x00.

The unit takes the next packet's header only after the previous response has
been fully loaded into the response buffer, so packets never overlap.

Registers
---------

Registers are 32 bits wide. Unused bits read as 0 and are ignored on write.

=======  ==================  ====  ===========  ===========================================
addr     name                mode  reset        content
=======  ==================  ====  ===========  ===========================================
0x00     ID                  RO    0xDF1C0100   identification
0x01     CONTROL             RW    0x00000003   [0] REJECT_ENABLE, [1] REFILL_ENABLE
0x02     FRAME_SIZE          RW    0x06140800   [11:0] width ``W``, [26:16] height ``H``
0x03     REJECT_THRESHOLD    RW    64           [9:0] threshold ``T`` in LSB
0x04     MIN_COUNT           RW    256          [10:0] minimum ``n`` of a valid block
0x05     MIN_CONTRAST        RW    16           [15:0] minimum ``Sxx / n^2`` in LSB^2
0x06     GAIN_RANGE          RW    0x80002000   [15:0] GAIN_MIN, [31:16] GAIN_MAX, Q2.14
0x07     OUTLIER_THRESHOLD   RW    0x00000800   [15:0] gain difference, Q2.14
0x08     ALPHA               RW    64           [8:0] smoothing fraction, 256 is 1.0
0x09     START_MARGIN        RW    4096         [15:0] cycles, see the specification
0x10     STATUS              RO    0            [7:0] analysis frames completed,
                                                [15:8] fields complete,
                                                [23:16] correction frames completed
                                                (counts since reset, modulo 256, which
                                                counter clears leave unchanged),
                                                [24] analysis frame in progress,
                                                [25] correction frame in progress
0x11     ANA_FRAMES          RC    0            analysis frames completed
0x12     COR_FRAMES          RC    0            correction frames completed
0x13     REJECTED            RC    0            samples rejected
0x14     SPARSE              RC    0            sparse blocks
0x15     OUTLIERS            RC    0            blocks found to be outliers
0x16     NO_UPDATE           RC    0            blocks left without update
0x17     ANA_ERRORS          RC    0            analysis framing errors
0x18     COR_ERRORS          RC    0            correction framing errors
=======  ==================  ====  ===========  ===========================================

RO registers ignore writes and report ADDRESS. RC registers are 32-bit
counters that wrap, and any write clears them. A correction frame is
completed, in STATUS and COR_FRAMES, when its last beat is taken from the
correction input buffer. Legal values:

- FRAME_SIZE: ``W`` a multiple of 32 from 64 to 2048, ``H`` from 32 to 1556.
- ALPHA: 0 to 256.
- GAIN_RANGE: GAIN_MIN not above GAIN_MAX.

Any other value is ignored with status VALUE.

Requests that meet
------------------

- A word counts as accepted when the control unit takes it from its input
  buffer, normally one edge after the port transfer, and a write changes its
  register on that edge.
- Faults in one word are reported in this order: a read header without
  ``cfg_last`` gives LENGTH, and a word's own ADDRESS or VALUE fault comes
  before a LENGTH fault on the same word. A write to a counter returns OK.
- The response is sent only after the packet's ``cfg_last`` has been taken.
- A configuration write while a frame is in progress changes the register at
  once, and the frame in progress keeps the values it took at its start. An
  analysis frame takes every write accepted up to and including the edge on
  which its start beat leaves the analysis input buffer, normally one edge
  after the beat's port transfer. A word transferred no later than the start
  beat is then taken by that frame.
- A counter read while the counter counts returns the value held in the cycle
  the response word is loaded; an event in that cycle appears in the next
  read.
- A counter clear in the same cycle as an event leaves the counter at 0; that
  event is lost.
- The parameter banks serve three users, at most one access a cycle, in the
  order correction, statistics, smoother. The order of grants changes only
  when data arrives, never which data arrives: every reader prefetches early
  enough, and field ownership keeps writes away from rows still read.
- A STATUS read returns the state in the cycle the word is loaded.
- A reset during a packet discards the packet and any response not yet sent.
