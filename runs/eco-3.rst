eco-3: the routed-database repair without clock repair
======================================================

eco-3 repeats eco-2 on route-4's routed database and parasitics, with the
clock tree left alone. The repair resized 28 cells, swapped pins on 16 and
added 22 hold buffers; 385 nets lost their wires and were routed again, to 0
violations, and one antenna round added 29 diodes. It took 33 minutes on 4
threads.

The flow's final report, from a new extraction of the repaired database::

    wns max -0.79
    tns max -5.04
    Startpoint: u_stats.stage4_block_first$_DFFE_PP_
    place21422/X (sg13g2_buf_1)   fanout 2, cap 0.17 pF, delay 1.04 ns
    fanout25592/X (sg13g2_buf_1)  fanout 8, cap 0.20 pF, delay 1.22 ns

Setup improved by 1.06 ns and hold was met. The read multiplexer's nets kept
their slew failures: the resizer could not buffer them (RSZ-0075,
makeBufferedNet failed, on ``_42187_/Y`` and the ``tag_even_bank``
registers). The worst path left is a chain of ``sg13g2_buf_1`` fanout
buffers from placement that the repair did not upsize, which it had judged
at -0.097 ns with wire-load figures for the nets it had changed (EST-0027).

Four antenna violations were left, and the script stopped with an error
after writing its database: it had been edited while the run read it, and
OpenROAD reads a script as it goes. The routed-database repair is now part
of ``make final``, with the antenna repair repeated up to three times.

=======================  ==========  ==========
figure (flow, RCX)       route-4     eco-3
=======================  ==========  ==========
setup, slow              -1.85 ns    -0.79 ns
setup TNS                -22.12 ns   -5.04 ns
hold                     -0.06 ns    +0.01 ns
max slew slack           -1.46 ns    -1.50 ns
antenna violations       0           4
=======================  ==========  ==========

Sign-off was not run on this database.
