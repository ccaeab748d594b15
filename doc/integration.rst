Integration notes
=================

These notes are for the chip team that places ``deflicker`` in the
converter. Ports and registers are in the interface specification; the
behaviour is in the deflicker unit specification.

Clock and reset
---------------

- One clock ``clk``, 120 MHz in functional mode and 25 MHz in scan shift.
  There are no other clocks and no crossings inside the block.
- Port budgets count from the mean clock arrival at the block's registers,
  so the block's insertion delay is balanced by the chip's clock tree and
  only a port register's offset from that mean uses a port's budget.
- ``rst_n`` is synchronous and active low, and must be held low for at least
  two cycles. It is timed with the configuration interface's budget of
  4.5 ns.

Streams
-------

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

Configuration
-------------

Every configuration packet gets exactly one response packet. Analysis
parameters are taken at the start of each analysis frame, so software can
write the next frame's values at any time during the current one.

Test
----

- ``scan_en`` high selects scan shift. All flip-flops are on eight chains
  from ``scan_in[i]`` to ``scan_out[i]``. The SRAMs are disabled while
  ``scan_en`` is high and their BIST ports are tied off.
- Each clock gate is transparent while ``scan_en`` is high.

Physical
--------

- Outline: a rectangle twice as wide as tall. Pins by edge: analysis
  west, correction input south, corrected output east, configuration,
  responses, scan, clock and reset north. No west or east pin lies in the
  top 8% of the height.
- Signals use Metal2 to Metal5. The supply grid is on Metal5 and TopMetal1,
  and the block's supply pins are TopMetal1 straps. TopMetal2 is left to
  the chip.
- The static IR drop limit of 3% per rail is the block's share. The chip's
  own drop from its pads to these pins adds to it.
