route-14 and rev2-6: make signoff of commit baf34f6
===================================================

One ``make signoff`` of commit baf34f6, from an empty build folder on a
clean clone, at the default threads (8 for revision 1, 6 for revision 2).
It carries place-7's placement, rc-1's wire estimates and grt-1's second
repair at the end of global routing. It started at 23:57 and revision 2's
sign-off ended at 02:33, 2 h 36 min in all. Global routing came out exactly
as in grt-1. Detailed routing took 31 and 33 minutes (43 and 30 in
route-13).

Both revisions passed sign-off. Revision 2 failed one of the project's own
checks, the spread of clock arrivals at slow, by 1 ps::

    SIGNOFF PASS deflicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS deflicker_r2: 30 passed; not applicable: rebuilt, levels, faults, record
    corner slow: insertion delay 2.757 ns (limit 3.0), earliest sink 2.123 ns, skew 0.601 ns (limit 0.6)
    FAIL: skew over the limit

So this run is not release 1.1.

Repair
------

Worst slack at the start of each stage, on that stage's own extraction::

    revision 1                               revision 2
    round 1: max -0.193, min -0.152          round 1: max -0.166, min -0.074
    round 2: max +0.005, min -0.048          round 2: max +0.014, min -0.035
    round 3: max -0.079, min +0.033          round 3: max +0.004, min -0.069
    last repair: max +0.196, min +0.033      last repair: max +0.105, min +0.029
    recheck: max +0.196, min +0.033          recheck: max +0.103, min +0.031

Round 1 started 0.49 and 0.72 ns better than in route-13. It buffered 102
and 136 drivers and resized 12 and 28 (157 and 29, 136 and 22 in
route-13). In the final databases the ``sg13g2_buf_8`` that a round puts at
such a driver's pin lies at most 108 um (revision 1) and 72 um (revision 2)
from the driver, where route-13 had 488 and 49 um. The recheck buffered
three bank inputs on revision 1 and one on revision 2.

The wire estimates missed by about as much as in route-13: global route's
end figures of -0.042 and +0.002 ns against -0.193 and -0.166 ns on the
routed design's first extraction, 0.15 and 0.17 ns (rc-1).

Clock spread on revision 2
--------------------------

The latest sink at slow, ``u_stats.u_input.count[0]``, sits below a leaf
of the statistics unit's free-running tree that flow/clock_balance.tcl had
made an ``sg13g2_buf_4`` for power. Routed, that leaf drove 255 fF at
0.415 ns of slew, and round 1 put an ``sg13g2_buf_4`` beside each of its
register clock pins over 0.17 ns, which added 0.37 ns to those sinks::

    2.383 ^ clkbuf_3_0__f_clk_free_u_stats22912/X (sg13g2_buf_4)   0.255 pF, slew 0.415
    2.756 ^ clk_pin_buffer24361/X (sg13g2_buf_4)
    2.140 ^ clkbuf_3_1__f_clk_free_u_stats22912/X (sg13g2_buf_16)  its sibling, 0.223 pF

The head balance in round 2 measured the statistics head at 2.263 to
2.894 ns and the parameter store's channel A head at 2.286 to 2.863 ns.
It moves whole heads, so it cannot close a spread inside one head. The
fix (eco-6) makes such a leaf one size stronger in place of the buffers
beside its pins.

Figures
-------

================================  ===========================  ==========================
figure                            revision 1, route-14         revision 2, rev2-6
================================  ===========================  ==========================
verdict                           SIGNOFF PASS                 SIGNOFF PASS
setup, slow                       +0.196 ns                    +0.104 ns
hold, fast                        +0.033 ns                    +0.031 ns
clock at slow, own report         2.771 ns, spread 0.542 ns    2.757 ns, spread 0.601 ns
                                                               (FAIL)
clock at typical, fast            1.870, 0.423; 1.336,         1.780, 0.412; 1.226,
                                  0.351 ns                     0.297 ns
utilization, own report           49.40%                       52.09%
idle power, own script            11.3%                        11.5%
cell area, sign-off               802,478 um2                  802,397 um2
power, sign-off                   23.98 mW                     25.03 mW
statistics SRAM read data         13.1 to 17.0 fF, none        14.4 to 16.9 fF, none
                                  buffered                     buffered
setup from A_DOUT, S0 to S3       +1.116, +0.849, +1.210,      +1.551, +0.622, +1.564,
                                  +0.731 ns                    +0.538 ns
hold at SRAM inputs, fast         +0.033 ns                    +0.031 ns
hand-off SDC check                pass (6 files, under 1 ps)   pass (6 files, under 1 ps)
scan shift, four-state reset      pass                         pass
pin comparison                    pass (revision 2 against 1)
================================  ===========================  ==========================

No SRAM output drives a buffer in either revision. Every bank and the
ring read 7.8 to 25.1 fF.

Not run on this build: ``signoff run --release`` (revision 2 failed an own
check, so the run is no release), and the kit's extra DRC rules, which take
about four hours a revision.
