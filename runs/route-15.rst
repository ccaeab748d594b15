route-15 and rev2-7: make signoff of commit fce37f0 (release 1.1)
==================================================================

One ``make signoff`` of commit fce37f0, from an empty build folder on a
clean clone, at the default threads (8 for revision 1, 6 for revision 2).
It carries place-7's placement, rc-1's wire estimates, grt-1's second
repair at the end of global routing and eco-6's stronger clock leaf. It
started at 04:49 and ended at 07:50, 3 h 01 min in all. The kit's extra DRC
rules ran beside it at the lowest priority (runs/drc-extra-2.rst), which
made it about 15% slower than route-14 (detailed routing ended 51 minutes
after the start, against 44).

Both revisions passed sign-off, and every own check and the pin comparison
passed::

    SIGNOFF PASS deflicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS deflicker_r2: 30 passed; not applicable: rebuilt, levels, faults, record
    corner slow: insertion delay 2.771 ns (limit 3.0), earliest sink 2.179 ns, skew 0.542 ns (limit 0.6)
    corner slow: insertion delay 2.689 ns (limit 3.0), earliest sink 2.114 ns, skew 0.515 ns (limit 0.6)
    north order of 89 pins: same

The run repeated earlier runs exactly. Revision 1's figures in
runs/signoff.csv equal route-14's, and revision 2's equal eco-6's. Every
repair round gave the same worst slacks as those runs, and each revision's
``6_final.gds`` matches the GDS of route-14 and eco-6 object for object
(``strmcmp``, no difference; the files differ only in the library's time
stamp).

Repair
------

Worst slack at the start of each stage, on that stage's own extraction::

    revision 1                               revision 2
    round 1: max -0.193, min -0.152          round 1: max -0.166, min -0.074
    round 2: max +0.005, min -0.048          round 2: max +0.036, min -0.004
    round 3: max -0.079, min +0.033          round 3: max +0.115, min -0.101
    last repair: max +0.196, min +0.033      last repair: max +0.116, min +0.030
    recheck: max +0.196, min +0.033          recheck: max +0.116, min +0.030

Figures
-------

================================  ==========================  ==========================
figure                            revision 1, route-15        revision 2, rev2-7
================================  ==========================  ==========================
verdict                           SIGNOFF PASS                SIGNOFF PASS
setup, slow                       +0.196 ns                   +0.116 ns
hold, fast                        +0.033 ns                   +0.030 ns
clock at slow, own report         2.771 ns, spread 0.542 ns   2.689 ns, spread 0.515 ns
clock at typical                  1.870, 0.423 ns             1.746, 0.357 ns
clock at fast                     1.336, 0.351 ns             1.200, 0.263 ns
utilization, own report           49.40%                      52.09%
idle power, own script            11.3%                       11.6%
cell area, sign-off               802,478 um2                 802,342 um2
power, sign-off                   23.98 mW                    25.05 mW
statistics SRAM read data         13.1 to 17.0 fF             14.4 to 16.7 fF
banks and ring read data          7.8 to 25.1 fF              8.0 to 14.7 fF
SRAM outputs buffered             none                        none
setup from A_DOUT, S0 to S3       +1.116, +0.849, +1.210,     +1.545, +0.568, +1.562,
                                  +0.731 ns                   +0.607 ns
hold at SRAM inputs, fast         +0.033 ns                   +0.030 ns
hand-off SDC check                pass (6 files, under 1 ps)  pass (6 files, under 1 ps)
scan shift, four-state reset      pass                        pass
pin comparison                    pass, revision 2 against 1
================================  ==========================  ==========================

The hand-off SDC check on revision 1 printed, for example::

    check  mode  corner     sign-off     hand-off difference
    setup  func  slow      0.195565     0.195565   0.000000
    hold   func  slow      0.051990     0.051990   0.000000
    PASS

``signoff run --release`` then ran on this run's databases, on the same
checkout (runs/release-1.1.txt).
