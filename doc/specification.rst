Deflicker unit specification
============================

The deflicker unit removes frame-to-frame intensity flicker from 2K film scans
(2048 x 1556 pixels, 10-bit samples). For every 32 x 32 block of luma it fits
a gain G and an offset O by least squares, so that ``G c + O`` approximates
the motion-compensated reference ``r`` from the current sample ``c``. The
fitted field is cleaned of outliers, smoothed over time, and applied to the
same frame as it is played back from the frame store, with bilinear
interpolation between block centres. Chroma passes with matched delay and is
not changed.

The unit is one flat block, ``deflicker``, with one clock ``clk`` at 120 MHz
and one synchronous reset ``rst_n``. Ports, registers and packets are given in
the interface specification (*Deflicker unit interface*). This document gives
the behaviour, the arithmetic, the units and the physical plan. Every number
that verification needs is given here once.

Data flow
---------

Two input streams and one output stream carry one pixel per cycle each.

- The analysis stream (``ana_``) brings the current luma ``c`` and its
  motion-compensated reference ``r``. The statistics unit drops samples that
  lie far from the previous field and accumulates, for each block, the count
  ``n`` and the sums of ``r``, ``c``, ``r^2`` and ``r c``.
- When a block row is complete, the solver fits G and O for each of its
  blocks. A block with too few samples, too little contrast or a gain out of
  range is *sparse*.
- The outlier filter replaces sparse blocks and outliers with the mean of
  their valid 3 x 3 neighbours.
- The temporal smoother moves the stored field a programmed fraction
  ``alpha`` towards the new fits and writes the result to the parameter
  store. The result for analysis frame ``k`` is *field k*.
- The correction stream (``cin_``) brings frame ``k`` again, as 4:2:2 pairs
  of luma and chroma. Frame ``k`` of the correction stream is corrected with
  field ``k`` and leaves on the corrected stream (``cout_``).

Frames are numbered from 0 after reset on each stream. Correction frame
``k`` always uses field ``k``, so the output does not depend on the timing
of the two streams.

Geometry
--------

The frame width ``W`` and height ``H`` are programmed in the FRAME_SIZE
register. ``W`` is a multiple of 32 from 64 to 2048, and ``H`` is from 32 to
1556. The unit is sized for the full frame.

===============================  ==========================================
quantity                         value
===============================  ==========================================
block columns ``ncol``           ``W / 32`` (2 to 64)
block rows ``nrow``              ``ceil(H / 32)`` (1 to 49)
block of pixel (x, y)            column ``x / 32``, row ``y / 32``
last block row                   ``H - 32 (nrow - 1)`` lines (1 to 32)
cycles per 2K frame              3,186,688 at one pixel per cycle
===============================  ==========================================

Each stream takes the geometry at its own frame start. The analysis stream
takes FRAME_SIZE, with the other analysis parameters, on the edge after it
takes the beat that starts a frame from its input buffer. The correction
stream takes the geometry that was recorded with the field it uses, so a
size change written between two frames reaches both streams with the frame
it was written for.

Stream framing
--------------

``tuser`` marks the first beat of a frame and ``tlast`` the last beat of a
line. Positions inside a frame are counted from the geometry, not from the
markers.

- A frame starts with an accepted beat whose ``tuser`` is high while no frame
  is in progress. A beat accepted between frames with ``tuser`` low is
  discarded and counted as a framing error.
- A frame ends with its ``W x H``-th beat.
- A beat of a frame after its first whose ``tuser`` is high, or any beat of
  a frame whose ``tlast`` differs from ``x = W - 1``, is processed as a normal
  pixel and counted as one framing error.

The correction stream passes ``tuser`` and ``tlast`` to ``cout_tuser`` and
``cout_tlast`` unchanged. A discarded correction beat produces no output
beat.

Statistics
----------

For each accepted analysis beat of frame ``k`` in block (p, q), the unit
first decides whether the sample is rejected.

Rejection
~~~~~~~~~

Rejection is active in frame ``k`` when all of these hold:

- REJECT_ENABLE is set (CONTROL bit 0, as taken at the frame start),
- ``k`` is not the first analysis frame after reset,
- frame ``k - 1`` had the same geometry as frame ``k``,
- the smoothed parameters of block (p, q) in field ``k - 1`` have their
  valid flag set.

Then, with ``G'`` and ``O'`` the block's smoothed parameters from field
``k - 1`` (formats below), the prediction and error are::

    pred = (G' * c + O' * 1024 + 8192) >>> 14      (signed, arithmetic shift)
    err  = pred - r

and the sample is rejected when ``|err| > T``, with ``T`` the
REJECT_THRESHOLD taken at the frame start. A rejected sample adds nothing to
the statistics and increments the REJECTED counter.

Field ``k - 1`` row ``p`` is normally written long before analysis frame
``k`` reaches row ``p``. If it is not, the row's first beat waits in the
analysis input buffer until it is, and ``ana_tready`` falls once the buffer
is full. Rejection therefore never depends on stalls or on the timing of the
back end. A frame whose start beat waits in that buffer takes the writes
accepted during the wait.

Accumulation
~~~~~~~~~~~~

For each block the unit sums over the accepted samples:

==========  =================  ======  ==================================
name        sum of             bits    maximum
==========  =================  ======  ==================================
``n``       1                  11      1,024
``Sr``      ``r``              20      1,047,552
``Sc``      ``c``              20      1,047,552
``Srr``     ``r^2``            30      1,071,645,696
``Src``     ``r c``            30      1,071,645,696
==========  =================  ======  ==================================

Along a line, the 32 samples of each block are summed in registers, and at
the block's last pixel the partial sums are added to the block's entry in the
statistics buffer. The first line of a block row writes the partial sums
without reading. A block row is complete when its last line has been added.

The statistics buffers are two pairs of 64 x 64 SRAMs. Buffer A is S0 (word
0) and S1 (word 1), buffer B is S2 and S3. The address is the block column.
Block rows alternate between A and B, counted across frame boundaries
(the first block row after reset uses A). The word formats are internal:

==========  ===========================================================
word        bits
==========  ===========================================================
0           ``n`` [10:0], ``Sr`` [30:11], ``Sc`` [50:31], zero [63:51]
1           ``Srr`` [29:0], ``Src`` [59:30], zero [63:60]
==========  ===========================================================

The unit holds a buffer until the solver releases it. If block row
``p + 2`` is about to start in a buffer the solver has not released, the
row's first beat waits in the input buffer until it is released. With
full-size block rows this never happens (see the solver's budget below). A
last block row of fewer than 4 lines can make the next frame's first row wait.

Solver
------

For each block of a completed block row, with the sums above::

    Sxx = n * Srr - Sr * Sr           (0 to 2^41)
    Sxy = n * Src - Sr * Sc           (signed, |Sxy| < 2^41)

The block is *sparse* when any of these holds:

- ``n < MIN_COUNT``,
- ``Sxy <= 0``,
- ``Sxx < MIN_CONTRAST * n * n``,
- ``Sxx * 16384 < GAIN_MIN * Sxy``,
- ``Sxx * 16384 > GAIN_MAX * Sxy``.

A sparse block gives the fit word 0 (valid flag clear) and increments the
SPARSE counter. Otherwise::

    G   = floor(Sxx * 16384 / Sxy)                      (16 bits, unsigned)
    num = Sr * 16384 - G * Sc                            (signed)
    O   = trunc(num / (n * 1024))                        (toward zero)
    O   = min(max(O, -16384), 16383)

and the fit word is ``{1, O[14:0], G[15:0]}``. The gain range test guarantees
that ``G`` lies in [GAIN_MIN, GAIN_MAX], so ``G`` needs no clamp.

Fit and parameter formats
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =======  ===========================================  ============
field      bits     format                                       range
=========  =======  ===========================================  ============
``G``      [15:0]   unsigned Q2.14, 0x4000 is 1.0                0 to 3.99994
``O``      [30:16]  signed Q11.4, two's complement, in LSB       -1024 to 1023.9375
``V``      [31]     valid (fit) or updated (filtered, smoothed)
=========  =======  ===========================================  ============

Regression bias
~~~~~~~~~~~~~~~

``G = Sxx / Sxy`` is the inverse of the regression of ``c`` on ``r``. Noise
in ``c`` (grain in the current frame) leaves it unbiased, but noise in ``r``
of variance ``s_n^2`` over a block texture of variance ``s_t^2`` raises the
expected gain by the factor ``1 + s_n^2 / s_t^2``. MIN_CONTRAST bounds that
factor: with grain of one LSB r.m.s. and the reset value of 16 LSB^2, the bias is
at most 1/15 (7%). The gain range is a second guard. A flat block with one
LSB of grain around code 64 (``Sxx / n^2`` about 1) is sparse at the reset
values.

Budget
~~~~~~

The solver finishes each block within 128 cycles at every legal
``MUL_WIDTH`` (8 to 32). A full block row gives 1,024 cycles per block, and a
last block row of ``h`` lines gives the row before it ``32 h`` cycles per
block. So ``h >= 4`` never delays the analysis stream, and a smaller ``h``
makes the next frame's first beat wait in the input buffer until the buffer is
released. The solver's multiplier is ``MUL_WIDTH`` bits square and computes
the wide products in ``MUL_WIDTH``-bit slices; its divider is radix 2. The
multiplier has three register stages: the operands, two partial products
(the first operand times each half of the second), and their sum, so each of
the five groups of products drains in 4 cycles. A block takes ``P + 60``
cycles, where ``P`` is the number of multiplier slices: 110 cycles at
``MUL_WIDTH`` 8, 77 at 16 and 67 at 32.

The first synthesis of the whole design (Yosys with ABC, slow corner library,
before scan) gave 28,642 cells at ``MUL_WIDTH`` 16 and 30,511 cells at 32. The
design uses 32, the legal width nearest the planned 32,000 cells.

Outlier filter
--------------

Fits go into a ring of four block rows, one 256 x 32 SRAM addressed by
``64 (row mod 4) + column``. Block row ``p`` is filtered once rows ``p - 1``,
``p`` and ``p + 1`` are in the ring (``p + 1`` only where it exists).

For block (p, q) with fit ``f``, the neighbours are the up to eight blocks of
the 3 x 3 window inside the frame, and the valid neighbours are those whose
fit has the valid flag set. With ``m`` valid neighbours (0 to 8) and the sums
``SG`` and ``SO`` of their ``G`` and ``O``::

    RECIP = [-, 65536, 32768, 21845, 16384, 13107, 10922, 9362, 8192]
                                              (floor of 65536 / m)
    meanG = (SG * RECIP[m] + 32768) >> 16
    meanO = (SO * RECIP[m] + 32768) >>> 16       (arithmetic)

``f`` is an *outlier* when it is valid, ``m >= 1`` and
``|G - meanG| > OUTLIER_THRESHOLD``. With REFILL_ENABLE set (CONTROL bit 1):

============================  ==============================  ==========
block                         output                          counter
============================  ==============================  ==========
valid, not an outlier         ``f``, updated                  none
outlier                       ``meanG``, ``meanO``, updated   OUTLIERS
sparse, ``m >= 1``            ``meanG``, ``meanO``, updated   none
sparse, ``m = 0``             no update                       NO_UPDATE
============================  ==============================  ==========

With REFILL_ENABLE clear, a valid block gives ``f``, updated, and a sparse
block gives no update (counted in NO_UPDATE). Outliers are still counted.
A valid block with no valid neighbour cannot be tested and passes unchanged.

Temporal smoother
-----------------

For block (p, q) of field ``k``, the previous value ``s`` is block (p, q) of
field ``k - 1`` if field ``k - 1`` exists and has the same geometry, and
otherwise ``G = 0x4000``, ``O = 0`` with the valid flag clear. With the
filtered output ``f`` and ``alpha`` from the ALPHA register (0 to 256, 256 is
1.0)::

    G_new = G_s + ((alpha * (G_f - G_s) + 128) >>> 8)
    O_new = O_s + ((alpha * (O_f - O_s) + 128) >>> 8)

An updated block gives ``{1, O_new, G_new}``. A block with no update keeps
``s`` with the valid flag clear, so that the next analysis frame rejects no
sample in it and a wrong field cannot lock itself in place.

Parameter store
~~~~~~~~~~~~~~~

The smoothed field is kept in seven 512 x 64 SRAMs. Even block rows are in
banks E0 to E3 and odd rows in O0 to O2::

    bank = floor(floor(row / 2) / 8)          (E3 holds row 48 only)
    word = 64 * (floor(row / 2) mod 8) + column

Each word holds one block for two fields: field ``k`` is in bits
``[32 h + 31 : 32 h]`` with ``h = k mod 2``, written with the bit mask, so the
other half keeps field ``k - 1``. The geometry of each half is recorded when
the smoother starts a field.

Field ownership
~~~~~~~~~~~~~~~

Field ``k`` overwrites field ``k - 2``, which correction frame ``k - 2``
reads. The smoother writes block row ``p`` of field ``k`` only after
correction frame ``k - 2`` no longer needs it: once that frame's parameter
fetch has reached line ``32 p + 48`` or later, or the frame has ended. If it
must wait, the filter, the solver and finally ``ana_tready`` wait behind it.
No field is ever dropped. With both streams running at one pixel per cycle
the smoother never waits, because correction frame ``k - 2`` ended about a
frame earlier.

A field is *complete* when its last block row has been written. The analysis
stream can run at most about three frames ahead of the correction stream.
Without a correction stream, field 2 cannot be written, so the analysis
stream stops once the filter's ring and both statistics buffers are full,
inside frame 2 or at the start of frame 3 depending on the frame size.

Correction
----------

Correction frame ``k`` starts when field ``k`` is complete. Its start is
the start of its parameter fetch, which takes the geometry recorded with
field ``k``; the fetch for frame ``k + 1`` may start while the last pixels of
frame ``k`` are still being corrected. Between frames
``cin_tready`` is low until that field is complete and the parameters of the
first line are fetched. After the first field following reset, the unit also
waits until the cycles since that field was complete reach START_MARGIN as
it stands, so a write during the wait acts at once. The margin lets later
fields be complete well before their frames begin.

Interpolation
~~~~~~~~~~~~~

For a pixel at (x, y) in a frame of ``ncol`` x ``nrow`` blocks, the vertical
position gives a top row ``p0``, a bottom row ``p1`` and a weight ``v`` in
64ths::

    a = 2 y - 31
    if a < 0:               p0 = 0,  v = 0
    else:                   p0 = a >> 6,  v = a & 63
    if p0 >= nrow - 1:      p0 = nrow - 1,  v = 0
    p1 = min(p0 + 1, nrow - 1)

The horizontal position gives ``q0``, ``q1`` and ``w`` from ``b = 2 x - 31``
and ``ncol`` in the same way. For each parameter ``P`` (``G`` unsigned,
``O`` signed) of field ``k``::

    VP[q] = 64 * P[p0][q] + v * (P[p1][q] - P[p0][q])
    HP    = 64 * VP[q0] + w * (VP[q1] - VP[q0])
    Y'    = clip((HG * Y + HO * 1024 + 2^25) >>> 26, 0, 1023)

``HG`` is the gain in units of ``2^-26`` and ``HO`` the offset in units of
``2^-16``. The chroma sample passes unchanged.

Latency
~~~~~~~

A correction beat accepted in cycle ``t`` leaves as ``cout_tvalid`` no later
than cycle ``t + 12`` while ``cout_tready`` is high. The input and output
each keep a two-entry buffer, and ``cout_tready`` drives only the load enables
of the output register and its skid entry.

Control
-------

Configuration arrives in packets on ``cfg_`` and every packet gets exactly
one response packet on ``rsp_``, in order. The packet format and the register
map are in the interface specification. The analysis parameters (FRAME_SIZE,
REJECT_THRESHOLD, MIN_COUNT, MIN_CONTRAST, GAIN_RANGE, OUTLIER_THRESHOLD,
ALPHA and CONTROL) are taken when the analysis stream starts a frame and are
used for that frame's statistics, fit, filter and smoothing, however late the
back end runs. A write during a frame therefore changes nothing until the
next analysis frame starts.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. Its minimum length is two
cycles: the first sampled low cycle sets the registered reset, which opens
every clock gate (each gate's enable is ORed with it) and resets every
control register at the next edge. ``ana_tready``, ``cin_tready`` and
``cfg_ready`` clear on the edge that samples ``rst_n`` low, so no beat is
accepted while the logic behind it is in reset, and beats in flight are
discarded. ``cout_tvalid`` and ``rsp_valid`` clear on the same edge, so no
beat leaves during reset either. The ready outputs rise again no earlier than the second edge after
``rst_n`` rises, and the first beat accepted after that is processed
normally.

Reset clears the frame counters, the field records, the statistics and fit
pipelines, the stream buffers and every register of the interface
specification to its reset value. The SRAMs are not cleared: the field
records say which halves hold a field. The output data registers are cleared,
so no output is unknown after reset.

Clocking, scan and clock gating
-------------------------------

There is one clock and no crossing. Each unit has one clock gate at its root,
and the parameter store has one more for each bank channel, open only while
an access to that bank is in flight, and one for the select registers of
each pin channel, open in the cycle that loads them. A gate is a ``clock_gate`` wrapper of
``sg13g2_slgcp_1`` whose test enable is ``scan_en`` and whose enable is the
unit's activity ORed with the registered reset. No port input reaches a gate
enable: registers that change on a port transfer (the stream input buffers,
and the correction unit's input framing counters) run on the free clock.
With both streams stalled and the back end finished, only the control
interface, the stream input registers and the clock trunk toggle.

The clock tree has a trunk of three buffers from the north clock pin down
the centre column to the core's middle row. Each clock gate stands at the
centroid of its registers, each unit's free-running registers have one head
buffer, and each SRAM clock pin is a head of its own. Buffers at the heads'
inputs balance the heads on the middle of their registers' arrivals, and the
trunk is routed at double width and spacing.

After routing, the repair on the extracted parasitics balances the heads
again in its first two rounds, by adding or removing those buffers. Its last
round leaves the heads alone and delays the clock of a register that still
misses setup with up to four ``sg13g2_buf_2`` cells at its clock pin, while
its hold slack and the setup slack of the paths it launches still cover
another buffer (0.1 ns allowed) and 0.05 ns of margin.
In route-9 this moved six of the solver's product registers by two or three
buffers each. A register or gate whose clock pin is over 0.17 ns of slew at
slow gets an ``sg13g2_buf_4`` beside the pin, in every round. Where the pin
hangs on a tree buffer smaller than ``sg13g2_buf_16``, such as a leaf of a
free-running tree, which the tree step makes ``sg13g2_buf_4`` for power,
that buffer is made one size stronger instead. A buffer beside each pin of
such a leaf added 0.37 ns to those sinks (rev2-6). No other sizing step of
the repair changes a cell on a clock net.

SRAM clocks are not gated. Each SRAM wrapper holds ``A_REN`` and ``A_WEN`` low
whenever ``A_MEN`` is low, never raises ``A_REN`` in a write cycle, forces
``A_MEN`` low while ``scan_en`` is high, ties the BIST pins off and ties
``A_DLY`` high.

Every flip-flop is a scan flip-flop. Eight chains are stitched on the
synthesised netlist in unit order before the floorplan, from ``scan_in[i]``
to ``scan_out[i]``. The RTL has the scan ports with ``scan_out`` tied low.
The scan shift clock is 25 MHz (40 ns).

Sizes and margins
-----------------

========================================  =================================
item                                      derivation
========================================  =================================
cycles per block in a full row            32 lines x 32 pixels = 1,024
solver budget per block                   128 cycles, so a last row of 4 or
                                          more lines never stalls (32 x 4)
accumulator widths                        1,024 samples of 10-bit values
statistics word                           11 + 20 + 20 + 30 + 30 = 111 bits
                                          in two 64-bit words
parameter word                            two 32-bit fields
parameter bank accesses per 32 pixels     correction 1 (both rows), rejection
                                          1, smoother about 0.1
correction latency                        12 cycles at most
macro area                                1.302 mm2
========================================  =================================

Floorplan
---------

The core is 2916.48 x 1459.08 um. It was fixed at RTL freeze from the
standard-cell area of the first routed layout of the frozen RTL (run route-5,
800,922 um2 after the repair on the routed database), with 1% for later
repair, and the SRAMs' 1,302,162 um2,
so that cells and macros fill 49.5% of it. route-5 itself was laid out on
the earlier outline of 2886.24 x 1443.96 um, where it filled 50.46%. The
floorplan follows the data flow from west to east.

- West: the statistics front end beside the ``ana_`` pins, and S0 to S3 as
  two facing pairs. S0 faces S2 and S1 faces S3, so that each pin channel
  holds one word's write data and both of its read multiplexers, and only a
  buffer's address and enables cross between the channels. Below them are
  the ring SRAM with the solver and the outlier filter.
- Centre column: the smoother, control at the north edge under the ``cfg_``,
  ``rsp_`` and ``scan_`` pins, and the clock pin with the trunk running down
  the column.
- East: the seven banks as an array flush east and 40 um under the north
  edge, two columns of four rows (E0 E1, O0 O1, E2 E3, O2), rows paired face
  to face so that each channel holds an even and an odd bank's capture
  registers, the channel's select registers, hold cells and address copy.
- South-east, under the array: the correction datapath and the parameter
  store's output multiplexer, with ``cin_`` pins on the south edge below it
  and ``cout_`` pins on the east edge beside it.

No west or east pin lies in the top 8% of the height, because the second
revision gives the top 5% to the neighbouring block and keeps those pins'
coordinates.

Registers at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before global placement, a script (flow/sram_channels.tcl) finds every
register whose D input is an SRAM's read-data pin, and every register whose
output drives pins of one SRAM and nothing else but the next scan input,
and places them in that SRAM's channel. Capture registers sit under their
pins in the two rows next to the pin edge's 10 um keep-out, and input
registers (the banks' address and write-data copies) take the next rows
at the mean position of their pins. They stay fixed through global
placement and are then released, so that detailed placement can move a
register that repair resizes. The banks and the ring get 64 and 32 capture
registers each, and each bank 41 input registers. The statistics SRAMs feed
multiplexers and are left to the placer, which the pairing by word keeps
inside one channel. Hold cells that repair adds later at SRAM inputs are
not held by the step, and are legalised into the gaps of their channel
with every older cell locked. In route-11 the last repair made 271 hold
cells into the wider ``sg13g2_buf_8``, which no longer fitted their sites,
and the legaliser moved some of them up to 280 um, to below bank O2, on
the far side from its pins. The repair now leaves hold chains alone (see
below), and in fix-1 the same database moved no cell further than 52 um.

Second revision
~~~~~~~~~~~~~~~

The second revision (flow/config_r2.mk) gives up 5% of the die height on
the north side: the core is 2916.48 x 1383.48 um, the die 2936.64 x
1406.16 um, with the same south-west origin. The SRAMs keep their x
positions and their distance from the north edge, so every west, south and
east pin and every north pin's x position stays as in the first revision.

On the first revision's floorplan the shorter core ended global routing
with an overflow of 67 at the ends of the lower statistics channel (runs
rev2-1 and rev2-2). The second revision therefore widens both statistics
channels from 80 to 100 um, which the region under the ring gives up, and
places cells to a density of 0.55 instead of 0.65, so that the space in the
south-west and south-east corners is used. The clock structure, the pin
plan and the bank array are those of the first revision.

Last repair
~~~~~~~~~~~

After the three rounds, a stage of its own (flow/eco_fix.tcl) reads the
rounds' result with its extraction and changes cells in place only, so
that every net keeps its extracted wire while it is timed. It makes each
delay cell that drives more than one load, and that hold repair did not
add, an ``sg13g2_buf_4``, which fits the delay cell's sites. A buffer or
inverter that drives a pin within 10% of its slew or capacitance limit at
slow is made one size stronger, because sign-off's extraction reads slews
about 8% above the repair's at the SRAM inputs. Cells are then sized for
setup, and hold repair adds delay at the pins that need it.

The resizer counts delay cells as buffers. With ``sg13g2_buf_1`` and
``buf_2`` barred from the repair rounds' new buffers, repair_design in
route-11's first round built 37 fanout trees of ``sg13g2_dlygate4sd3_1``,
and the solver's read register missed setup by 1.22 ns behind them. The
rounds therefore bar the delay cells from every step but hold repair.
Hold chains often drive two loads, an SRAM input and the next scan cell,
and are left as they are.

The last repair's own routes are not timed in its session. A stage after
it (flow/eco_recheck.tcl) extracts the result, and every SRAM or register
input over 95% of its slew limit at slow gets an ``sg13g2_buf_4`` beside
it, with hold repair and a route of the changed nets after. In route-12 a
rerouted net to bank E2's A_DIN[31] had come back at 0.758 ns against the
SRAM's 0.595 ns, and the stage buffered it and three inputs near the limit.

Estimates before extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage before extraction estimates wires with flow/rc.tcl: the
platform's correlated layer values, with the capacitance raised by the
1.12 that sign-off applies to the kit's rules at the slow corner, and the
cut resistance of the kit's technology LEF, a tenth of which the platform
assumed. Repair keeps 10% from the slew and capacitance limits, which
routing's detours take up.

Global routing ends with a second slew and capacitance repair and a second
timing repair (flow/post_grt.tcl), each followed by detailed placement and
an incremental route. The stock step's timing repair and its reroute leave
weak drivers over their limits, and the repair rounds after detailed
routing, where every unchanged cell is locked, could only place their
buffers as far as 488 um away in the full channels between the banks
(route-13, grt-1).

RTL freeze
----------

The RTL is frozen at commit 3ebae91. The scan-inserted netlist synthesised
from it is the netlist that the second revision keeps. After the freeze an
RTL change needs a reason from a report, a review or a failing test, and
its commit names that reason.

The last changes before the freeze came from the routed layouts. The
parameter store's read multiplexer failed setup by 2.8 ns across the bank
array (route-4), so each pin channel now selects and registers its words
on a clock gate of its own, and the store's read latency is 5 cycles. The
status counters are separate registers, because sign-off's RTL comparison
could not pair the counter array with the synthesised netlist.

One change followed the freeze, in commit 875b3e6. The solver's 32 x 32
product missed setup by 0.172 ns in route-7 and 0.198 ns in route-8 at
``u_solver.product``, and route-9 met it only by delaying the product
registers' clock. The multiplier now registers its two partial products
before their sum, which adds a cycle to each group's drain (see Budget).
The scan-inserted netlist of that commit is the one that the second
revision keeps.

Units
-----

=============  ==============  ===========================================  ===========
unit           instance        function                                     memories
=============  ==============  ===========================================  ===========
statistics     ``u_stats``     analysis input, rejection, accumulation      S0 to S3
solver         ``u_solver``    fit of each block                            none
outlier        ``u_outlier``   ring of fits, 3 x 3 filter, refill           R
smoother       ``u_smoother``  temporal smoothing, field records            none
parameters     ``u_params``    seven banks and their arbiter                E0-E3, O0-O2
correction     ``u_correct``   correction input, interpolation, output      none
control        ``u_control``   packets, registers, counters, frame records  none
=============  ==============  ===========================================  ===========

The units share ``clk``, the registered reset ``reset`` (active high, one
register after ``rst_n``) and ``scan_en``. The units that own a port also
take ``rst_n`` itself, to clear their ready output on the edge that samples
reset. The statistics unit's ``ana_frame_number`` is likewise the analysis
frame in work or next to start. Frame and field numbers are 8 bits wide and compared modulo 256:
``a`` is *after* ``b`` when ``(a - b) mod 256`` lies in 1 to 127.

Frame records
~~~~~~~~~~~~~

Control keeps two records of the analysis parameters, indexed by frame
parity. When the statistics unit starts frame ``k`` it pulses
``ana_frame_start`` with ``ana_frame_number = k``, and control copies the
registers into record ``k mod 2``. The solver, filter and smoother read the
record of the frame they work on. Record ``k mod 2`` is not overwritten while
frame ``k`` is in the back end, because frame ``k + 2`` starts only after
field ``k + 1`` row 0 is written, which follows the end of field ``k``.

Statistics to solver
~~~~~~~~~~~~~~~~~~~~

``row_valid`` is high while a completed block row waits in a buffer, with
``row_index``, ``row_parity`` (frame parity), ``row_ncol`` and ``row_last``
(the frame's last block row) steady. The solver reads the buffer with
``sol_rd_en`` and ``sol_rd_col`` in cycle ``t`` and gets both words on
``sol_rd_data`` (word 1 in [127:64]) in cycle ``t + 2``. It pulses
``row_release`` when it has read every block. The next completed row is
presented from the following cycle.

Solver to filter, filter to smoother
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fits and filtered blocks move with valid/ready handshakes (``fit_`` and
``flt_``), in row order and column order within a row, each with its word,
row, column, frame parity and flags for the last column and the last row of
the frame.

Parameter store
~~~~~~~~~~~~~~~

The correction reads with ``cor_req``, ``cor_row`` (top row ``p0``) and
``cor_col``. It is always granted, and ``cor_rvalid`` comes 5 cycles later
with the words of rows ``p0`` and ``p0 + 1`` (``p0 + 1`` is read from the
other parity's banks, and is undefined past row 48). The statistics unit
(``sta_``) and the smoother (``smo_``) hold their request until ``gnt`` and
get ``rvalid`` 5 cycles after the grant. A smoother write carries a 32-bit
half and its half select. Accesses take effect in grant order.

The five cycles are the address register, the macro read, the capture
register at the macro's pins, a register in each pin channel that selects
that channel's even and odd word, and the output register. Only the four
channel words cross the bank array, each from a register.

Progress signals
~~~~~~~~~~~~~~~~

================  ==========  ===============================================
signal            from        meaning
================  ==========  ===============================================
``sm_field``      smoother    number of complete fields (the field in work)
``sm_rows_done``  smoother    rows of field ``sm_field`` written so far
``half_width``    smoother    geometry recorded for each parameter half
``half_height``
``cor_frame``     correction  frame in work or next to start, which is the
                              number of correction frames completed
``cor_active``    correction  frame ``cor_frame`` has started
``cor_line``      correction  line whose parameters are being fetched
================  ==========  ===============================================

Row ``p`` of field ``f`` is written when ``sm_field`` is after ``f``, or
equals ``f`` with ``sm_rows_done > p``. The statistics unit starts row ``p``
of frame ``k`` only when row ``p`` of field ``k - 1`` is written. The
smoother writes row ``p`` of field ``k`` when ``cor_frame`` is after
``k - 2``, or equals it with ``cor_active`` high and ``cor_line >= 32 p +
48``. The correction starts frame ``k`` when ``sm_field`` is after ``k``.
