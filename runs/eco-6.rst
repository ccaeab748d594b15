eco-6: a weak clock leaf made stronger instead of buffered at its pins
======================================================================

rev2-6 failed the own clock report at slow by 1 ps (spread 0.601 ns
against 0.6). Its latest sinks hang on a leaf of the statistics unit's
free-running tree that flow/clock_balance.tcl makes an ``sg13g2_buf_4``
for power. Routed, the leaf drove 255 fF at 0.415 ns of slew, and the first
repair round put an ``sg13g2_buf_4`` beside each register clock pin over
0.17 ns, each of which added 0.37 ns (runs/route-14.rst).

flow/eco.tcl now looks at the driver of such a pin first. Where it is a
buffer of the clock tree (``clkbuf_*``) smaller than ``sg13g2_buf_16``, that
buffer is made one size stronger, once a round, and its pins get no
buffer. Any other pin is buffered as before.

Run
---

The repair stages (three rounds, the last repair and the recheck), the
final stage, the views and sign-off were run again on copies of route-14's
and rev2-6's build folders, with flow/eco.tcl as the commit that brings
this record has it and every other file as at commit baf34f6. The earlier
stages were not run again, since their inputs hash the same.

Revision 2's leaf went from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` in round
1 and to ``sg13g2_buf_16`` in round 2::

    ECO: clock pin u_stats.u_input.count[0]$_SDFF_PP0_/CLK, slew 0.381 ns, leaf
      clkbuf_3_0__f_clk_free_u_stats22912 from sg13g2_buf_4 to sg13g2_buf_8
    ECO: clock pin u_stats.u_input.count[0]$_SDFF_PP0_/CLK, slew 0.223 ns, leaf
      clkbuf_3_0__f_clk_free_u_stats22912 from sg13g2_buf_8 to sg13g2_buf_16

Round 2's head balance then measured the statistics head at 2.262 to
2.638 ns, where rev2-6 had 2.263 to 2.894 ns. Revision 1 has no such leaf,
and every round of it came out as in route-14, with the same sign-off
figures (setup +0.196 ns, hold +0.033 ns).

==================================  ==================  ==================
figure, revision 2                  rev2-6              eco-6
==================================  ==================  ==================
clock at slow, own report           2.757 ns, spread    2.689 ns, spread
                                    0.601 ns (FAIL)     0.515 ns
clock at typical                    1.780, 0.412 ns     1.746, 0.357 ns
clock at fast                       1.226, 0.297 ns     1.200, 0.263 ns
clock pins buffered by the rounds   69                  71
setup after the recheck, flow       +0.103 ns           +0.116 ns
sign-off verdict                    SIGNOFF PASS        SIGNOFF PASS
setup, slow, sign-off               +0.104 ns           +0.116 ns
hold, fast, sign-off                +0.031 ns           +0.030 ns
power, sign-off                     25.03 mW            25.05 mW
==================================  ==================  ==================

Every own check of revision 2 passed in this run. The hand-off SDC check
matched sign-off in all six files, scan shift and the four-state reset
passed, no SRAM output drove a buffer (statistics SRAMs 14.4 to 16.7 fF),
utilization was 52.09% and idle power 11.6% of full load.

This is a trial on copies, not a release build: release 1.1 must still come
from one ``make signoff`` of a single commit from an empty build folder.
