fix-1: the last repair again on route-11's rounds, hold chains kept
=====================================================================

fix-1 runs the last repair (flow/eco_fix.tcl) and the final stage again on
a copy of route-11's build folder, from the rounds' result
(``5_route_eco_round3``) and its extraction, at 3 threads. Its script is
that of commit 087ae7f without two later changes: a driver was not yet
recorded once it had been upsized, and the antenna repair had no margin.

Cause
-----

route-11's sign-off failed electrical at bank O2's data inputs (A_DIN[47]
0.746 ns against 0.595) and on five delay cells over 300 fF. The chain
behind A_DIN[47] in route-11's final database::

    hold24502   sg13g2_buf_8          (1885.4, 430.9)   drives A_DIN[47] at (1918.3, 648.6)
    hold25011   sg13g2_dlygate4sd3_1  (1861.9, 672.8)
    hold26640   sg13g2_dlygate4sd3_1  (1857.6, 688.0)
    gen_channel[6].data[15]           (1812.5, 669.1)

``hold24502`` was a delay cell of a hold chain at (1875.4, 665.3), in the
channel. Its net has two loads, the SRAM pin and a buffer on the way to
the next scan cell, so the last repair took it for a fanout buffer and
made it an ``sg13g2_buf_8``. That cell is 6.24 um wide against the delay
cell's 4.32, every older cell was locked, and the legaliser put it 244 um
away, below the mirrored bank. 303 cells were changed this way, 271 of
them hold cells, and 203 moved more than 10 um (at most 280 um). The
fanout buffers that the rule was meant for are the 37 delay cells named
``fanout*`` that round 1's repair_design built, because the rounds bar
``sg13g2_buf_1`` and ``buf_2`` and the resizer counts delay cells as
buffers.

Fix
---

The last repair now changes only delay cells that hold repair did not add
(not named ``hold*``), and makes them ``sg13g2_buf_4``, which fits the
delay cell's sites. Buffers and inverters that drive a pin within 10% of a
slew or capacitance limit at slow are made one size stronger. The rounds
bar the delay cells from every step but hold repair, so that the fanout
trees are not built at all.

Result
------

::

    ECO fix: 32 delay cells with more than one load made sg13g2_buf_4
    ECO fix: 19 pins within a tenth of a limit, 5 drivers made one size stronger
    worst slack max 0.254, min 0.033
    max displacement 51.7 u
    ECO fix: cells added 0, resized or moved 35, 62 nets to route again

    SIGNOFF FAIL deflicker (not signed off): 27 passed; failed: antenna,
    parasitics; open: electrical
      fail nets: net26483 on Metal2 at hold25842/A (ratio 275.97, at most 200.00)
      fail slow_1p08V_125C: 1 of 51784 loaded nets have no or partial parasitics: net26483
      fail slew/func/slow_1p08V_125C: 3 pins over; worst u_params.u_bank_o2.u_macro/A_BM[29]
           0.6005 ns (at most 0.5952)

==============================  ===============  ===============
figure (sign-off)               route-11         fix-1
==============================  ===============  ===============
setup at slow                   +0.272 ns        +0.255 ns
hold (worst corner)             +0.007 ns        +0.033 ns
slew pins over, slow            10               3
capacitance pins over, slow     5                0
antenna nets                    0                1
cells added by the last repair  232              0
largest move of the legaliser   292.6 um         51.7 um
DRC (main rules), LVS, IR       clean            clean
==============================  ===============  ===============

The three slew pins are O2's A_BM[29] to [31], on the net of an
``sg13g2_inv_1`` that also drives the buffer ``place20722`` for A_BM[22]
to [28]. Seven pins of that buffer's net were in the list, and the step
upsized it once for each, to ``sg13g2_buf_16``, whose input then loaded the
inverter's net. A driver is now upsized once.

The antenna net is the output of ``fanout26484``, one of the restored
cells. Its net was routed again, three rounds of diodes at the limit left
it at 276 against 200, and the extraction found it open or partial. The
rounds now add diodes with a margin of 20%.

Not run: the project's own checks, since the layout was a test of the
stage on an old database.
