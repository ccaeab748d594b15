route-13 and rev2-5: make signoff of commit bb800c2
====================================================

One ``make signoff`` of commit bb800c2, from an empty build folder on a
clean clone, at the default threads (8 for revision 1, 6 for revision 2),
built both revisions with place-6's placement of the statistics SRAMs'
read cones and rc-1's wire estimates. It was meant as release 1.1 and did
not make it. It started at 19:15 and both revisions had their final
databases by 22:20.

The run was started as ``make signoff SIGNOFF_FLAGS="--record --release"``,
so that its sign-off runs would apply the release bars too. The command
refuses that at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` ran no sign-off, and the hand-off SDC check, which
reads sign-off's report, failed on the missing file. Commit ed7afca takes
the flag out again. Each revision's sign-off was then run on its own in
the same checkout (``signoff run signoff/deflicker_r2.toml --record -j 6``,
and ``signoff/deflicker.toml`` at ``-j 8``) on the run's databases.

Repair
------

::

    revision 1                               revision 2
    round 1: max -0.679, min -0.226          round 1: max -0.889, min -0.093
    round 2: max -0.058, min +0.016          round 2: max -0.785, min -0.139
    round 3: max -0.109, min +0.025          round 3: max -0.740, min -0.003
    last repair: max +0.061, min +0.035      last repair: max -0.549, min +0.034
    recheck: max +0.060, min +0.035          recheck: max -0.549, min +0.034

Revision 2's rounds made little headway on one path. The ``entry_*``
registers that place-6 held in the lower channel drew the merge adds, the
``partial_rr`` accumulators and the squarer in front of them to the west
end of the channel, while ``stage4_reference`` stayed about 600 um away::

    fail setup/func/slow_1p08V_125C: -0.54934 ns (at least 0), u_stats.stage4_reference[0]$_DFFE_PP_/Q
      to u_stats.partial_rr[24]$_DFFE_PP_/D; 5 of 12414 endpoints miss, by 1.872 ns in all

The repair could only swap pins on it (``makeBufferedNet failed`` for the
squarer's drivers). The clock rounds pulled the sinks apart to borrow time
for it, and the clock report read a spread of 0.780 ns at slow against
0.6 ns (insertion 2.906 ns).

What it showed
--------------

The statistics SRAMs' read data came out as the issue of the release
review asked. On revision 2's routed design no read-data net drives a
buffer, and their worst loads are 14.9 to 17.4 fF on 44 to 60 um, in the
banks' range (8.4 to 12.4 fF on 26 to 44 um in this run). The setup from
A_DOUT of S0 to S3 is +1.646, +1.523, +1.625 and +1.409 ns, where rev2-4
had +0.735, +0.151, +0.730 and +0.140 ns.

The wire estimates held closer to the extraction (rc-1). Measured on the
global-route databases with the flow's estimate, against the router's
output extracted, revision 1 read -0.517 against -0.679 ns and revision 2
-0.741 against -0.889 ns, a miss of 0.16 and 0.15 ns where rev2-4 missed
by 0.67 ns. Revision 1's worst misses are drivers that global route left
over their capacitance limit (three ``nand2b_1`` at 0.36 to 0.39 pF against
0.30 pF, slew 3.3 to 3.6 ns), which its estimate already shows and which
the first repair round buffers; revision 2's is coupling on an 840 um
Metal5 net driven by a ``nand2_2`` (19% more capacitance extracted).

place-7 holds the multiplexer cells alone. Its global route reads -0.075
and -0.034 ns.

Figures
-------

Sign-off (``signoff run --record`` on the run's databases) and the own
checks:

================================  ==========================  ==========================
figure                            revision 1, route-13        revision 2, rev2-5
================================  ==========================  ==========================
verdict                           SIGNOFF FAIL (electrical)   SIGNOFF FAIL (slack)
setup, slow                       +0.060 ns                   -0.549 ns
hold, fast                        +0.035 ns                   +0.034 ns
slew                              6 pins over                 none over
clock at slow, own report         2.727 ns, spread 0.445 ns   2.906 ns, spread 0.780 ns
utilization, own report           49.51%                      52.23%
idle power, own script            11.4%                       10.5%
cell area, sign-off               807,216 um2                 807,421 um2
power, sign-off                   24.48 mW                    24.87 mW
statistics SRAM read data         15.0 to 15.7 fF, none       14.9 to 17.4 fF, none
                                  buffered                    buffered
setup from A_DOUT, S0 to S3       +1.616, +1.527, +1.595,     +1.646, +1.523, +1.625,
                                  +1.554 ns                   +1.409 ns
hand-off SDC check                pass (6 files, under 1 ps)  pass (6 files, under 1 ps)
pin comparison                    pass                        pass
================================  ==========================  ==========================

Revision 1 failed only on slew. The last repair had put ``buf_8`` cells
(``strong_buffer26869`` and three more) on long nets whose drivers it left
at their size, and the recheck buffered each of those inputs beside its
pin, which leaves the long wire on the weak driver::

    ECO recheck: strong_buffer26869/A, slew 3.598 ns
    fail slew/func/slow_1p08V_125C: 6 pins over; worst ANTENNA_464/A 3.575 ns (at most 2.507),
      recheck_buffer26888/A 3.575 ns (at most 2.507)

These are the drivers that global route left over their capacitance limit
(rc-1). A buffer beside the load cannot help such a net; it needs the
driver upsized or a buffer near the driver, which neither stage does.
Every other sign-off check passed on both revisions. Bank E3 and O1 read
24.1 and 30.1 fF on 107 um on revision 1, which is more than in route-12
but within the limit.

Not run: ``signoff run --release``, the extra DRC rules on these GDS files
(drc-extra-1 ran on release 1.0's, and they take about four hours). The
clock, design and SRAM reports and the hand-off SDC check of revision 1
were also run by hand on the run's databases once its sign-off report
existed; ``make signoff`` ran them too and exited with status 2.
