route-10: SRAM pins within 5% of their limit in the last round (rejected)
=========================================================================

route-10 reran route-9's last repair round from the same second-round
database, with one change to flow/eco.tcl: the last round also gave a
strong driver to every SRAM pin within 5% of its slew or capacitance limit,
to take up route-9's one SRAM output at 64.73 fF. It made things worse, and
the change was not committed; route-9 stays the layout of record.

The round strengthened 38 drivers (route-9: 8), 14 of them SRAM outputs
that got an sg13g2_buf_8 beside the pin. The skew step did exactly what it
did in route-9, and 118 nets were routed again. The sign-off run on the
final database was stopped after its timing checks::

    PASS  slack        30 of 30 items passed   (setup +0.016 ns, hold +0.031 ns)
    FAIL  electrical   13 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
          u_params.u_bank_o2.u_macro/A_DOUT[43] 178.6 fF (at most 64),
          u_params.u_bank_o2.u_macro/A_DOUT[48] 137.4 fF (at most 64)

The two new buffers stand 218 um from their pins. u_bank_o2 is placed
mirrored (MX), so its pins are on its top edge at y = 648.6 um, and the
legaliser put the buffers at y = 430.9 um, below the macro; the channel
above was not examined for free sites. The net now runs round the macro.

A buffer beside an SRAM output needs a check of where legalisation puts
it, and a site reserved for it in the channel if none is free. That is not
written; the capacitance miss of route-9 stays open.
