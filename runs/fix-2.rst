fix-2: the last repair of commit 087ae7f on route-11's rounds
=============================================================

fix-2 repeats fix-1 on a fresh copy of route-11's build folder, at 2
threads, with the scripts of commit 087ae7f: the shared steps of
flow/eco_steps.tcl, each driver upsized once, and diodes with a margin of
20%.

::

    ECO fix: 32 delay cells with more than one load made sg13g2_buf_4
    ECO fix: 19 pins within a tenth of a limit, 2 drivers made one size stronger
    worst slack max 0.254, min 0.033
    max displacement 21.3 u
    ECO fix: cells added 0, resized 35, moved 0, 62 nets to route again

    SIGNOFF FAIL deflicker (not signed off): 27 passed; failed: antenna,
    parasitics, electrical
      fail nets: net26483 on Metal2 at hold25842/A (ratio 275.97, at most 200.00)
      fail slow_1p08V_125C: 1 of 51784 loaded nets have no or partial parasitics: net26483
      fail pending/*: nothing fails under the pending row deflicker:electrical: remove the row

Every slew, capacitance and fanout item passed at every corner in both
modes, so the A_BM pins of fix-1 were the repeated upsizing. The
electrical check failed only on the pending row that this checkout still
held.

The antenna net is the same as in fix-1, with the same ratio. The diodes
with a margin of 20% went in and did not change it: the Metal2 wire at the
delay cell's input is the one that collects the charge, and the diodes
stand on other branches of the net. The net exists only because the stage
restored ``fanout26484``, one of the fanout delay cells that route-11's
rounds built and that the rounds no longer build. It stays a known
weakness of the stage: a restored cell whose net the router takes on a new
path can break an antenna rule that the diode repair does not clear. The
project's routes after the repair are checked by sign-off's antenna check,
which is how this one was found.

Not run: the project's own checks, since the layout was a test of the
stage on an old database.
