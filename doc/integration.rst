Integration notes
=================

These notes are for the chip team that places ``deflicker`` in the
converter. The block is delivered in two revisions with the same netlist,
pins and timing budgets: revision 1 on the full outline, and revision 2,
which gives the north 5% of the height to the neighbouring block. Ports and
registers are in the interface specification, and the behaviour is in the
deflicker unit specification.

Outlines
--------

Both revisions have their origin at the die's south-west corner. The core
is inset by 10.08 um (21 sites) on the west and east and by 11.34 um (three
rows) on the south and north.

==========  =====================  ===================================  =============
revision    die (um)               core (um)                            die area (um2)
==========  =====================  ===================================  =============
1           2936.64 x 1481.76      (10.08, 11.34) to (2926.56, 1470.42)    4,351,396
2           2936.64 x 1406.16      (10.08, 11.34) to (2926.56, 1394.82)    4,129,386
==========  =====================  ===================================  =============

Revision 2 is 75.6 um (20 rows) shorter, which is 5.1% of revision 1's die
height.

Pins
----

Signal pins are on Metal3 (west and east, 1.0 x 0.2 um at a 4.2 um pitch)
and Metal4 (north and south, 0.2 x 1.0 um at a 3.84 um pitch), on the die
edge. By edge:

- West: the analysis stream (``ana_``), centred at 78% of revision 1's core
  height.
- South: the correction stream (``cin_``), under the bank array.
- East: the corrected stream (``cout_``), at 14% of the core height.
- North: ``clk`` over the centre column, with configuration, reset and scan
  inputs to its west and scan outputs and responses to its east.

No west or east pin lies in the top 8% of revision 1's core height. The pin
table (doc/pins.rst, written by ``make pin-table`` from both floorplans)
gives every pin's layer, position and size. Between the revisions, every
west, south and east pin keeps its coordinates, layer and size, and every
north pin keeps its x position and order and moves down with the north
edge.

Supplies
--------

- ``VDD`` and ``VSS`` are TopMetal1 straps, 2.2 um wide, at a 75.6 um pitch
  from an offset of 13.6 um, alternating between the two nets across the
  core. They are the block's supply pins in the abstract.
- TopMetal2 holds no shape of the block and is left to the chip.
- Metal1 rails run along every row. Metal5 straps (1.8 um at a 16 um
  pitch) lie only over the SRAMs. The plan had Metal5 straps over the logic
  too, but pdngen could not join the rails beside them between the macros
  (PDN-0179), so the logic is fed from TopMetal1 through via stacks.
- The static IR drop limit of 3% per rail is the block's share of the
  supply. The chip's own drop from its pads to these straps adds to it.

Clock
-----

- One clock ``clk``, 120 MHz in functional mode and 25 MHz in scan shift.
  There are no other clocks and no crossings inside the block.
- The block's own tree runs from the north pin down a trunk in the centre
  column to clock gates and head buffers. The chip's tree should balance the
  block by its insertion delay.

@@CLOCK TABLE@@

- Port budgets count from the mean clock arrival at the block's registers.
  The chip balances the block's insertion delay, and only a port register's
  offset from that mean uses a port's budget.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock
arrival at the block's registers, in functional mode at the slow corner.
Hold is met with no time outside the block (``-min 0``).

==========================================  =====================  ===========
ports                                       direction              outside
==========================================  =====================  ===========
``ana_tdata ana_tvalid ana_tlast ana_tuser``  in                   3.3 ns
``ana_tready``                              out                    3.3 ns
``cin_tdata cin_tvalid cin_tlast cin_tuser``  in                   4.2 ns
``cin_tready``                              out                    4.2 ns
``cout_tdata cout_tvalid cout_tlast ...``   out                    3.7 ns
``cout_tready``                             in                     3.7 ns
``cfg_data cfg_valid cfg_last rst_n``       in                     4.5 ns
``cfg_ready rsp_data rsp_valid rsp_last``   out                    4.5 ns
``rsp_ready scan_in``                       in                     4.5 ns
``scan_out``                                out                    4.5 ns
==========================================  =====================  ===========

Inputs are timed from an ``sg13g2_buf_4`` driver, outputs into 20 fF. In
scan shift (40 ns) every port has 10 ns outside.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
two cycles of ``clk``. It is timed with the configuration interface's
budget of 4.5 ns. After reset no control output is unknown (the project's
four-state reset simulation).

Streams and configuration
-------------------------

- The analysis stream (west) and the correction stream (south) each carry
  one pixel per cycle. The correction stream must play back the frames of
  the analysis stream in the same order: correction frame ``k`` is corrected
  with the field of analysis frame ``k``.
- ``cin_tready`` stays low before each frame until its field is complete.
  Without a correction stream, the analysis stream stalls within about three
  frames.
- For 2K frames the reset value of START_MARGIN (4,096 cycles) gives each
  later field several block rows of lead. Smaller frames may need a smaller
  margin so that the smoother never waits for the correction.
- ``cout_tready`` and ``rsp_ready`` drive only the load enables of their
  output register and its skid entry.
- Every configuration packet gets exactly one response packet. Analysis
  parameters are taken at the start of each analysis frame, so software can
  write the next frame's values at any time during the current one.

Test
----

``scan_en`` high selects scan shift. All 5,558 flip-flops are on eight
chains from ``scan_in[i]`` to ``scan_out[i]``, stitched in unit order:

=======  ======  =======  ======
chain    length  chain    length
=======  ======  =======  ======
0        694     4        694
1        695     5        695
2        695     6        695
3        695     7        695
=======  ======  =======  ======

The SRAMs are disabled while ``scan_en`` is high and their BIST ports are
tied off. Each clock gate is transparent while ``scan_en`` is high. The
project's scan shift simulation shifts every chain through on the
scan-inserted netlist.

Power
-----

@@POWER@@

Views
-----

``make views`` writes each revision's hand-off views into the build folder
(``build/deflicker/views`` and, with revision 2's settings,
``build/deflicker_r2/views``); they are not kept in the repository.

@@VIEWS@@

Differences between the revisions
---------------------------------

@@REVISIONS@@
