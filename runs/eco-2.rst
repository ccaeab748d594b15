eco-2: the routed-database repair routes, and breaks the clock
==============================================================

``flow/eco.tcl`` ran on route-4's routed database, with the parasitics
written by ``flow/extract.tcl`` in a session of its own. In eco-1 the
extraction ran in the repair's own session, and the detailed router then
refused 91 wires that OpenRCX had reordered (DRT-1010). With the extraction
apart, the router read every wire and finished: 1,013 nets routed again, 0
violations after the eighth pass, 49 diodes in one antenna round, and 3
antenna violations left, since the script repaired only once. It took 52
minutes on 4 threads.

The repair itself read the flow's figures (-1.850 ns setup, -0.055 ns
hold), buffered 44 long clock nets (91 buffers), fixed 59 slew, 14 fanout
and 71 capacitance violations (30 buffers, 8 resized cells), reached
-0.097 ns setup by its own estimate and added 12 hold buffers. Detailed
placement moved cells by up to 231 um.

The final report then read far worse than before::

    wns max -3.04
    tns max -283.24
    wire25596/X (sg13g2_buf_1)   cap 0.59 pF, slew 3.67 ns, delay 2.16 ns
    Startpoint: u_params.u_bank_o0.u_macro

``repair_clock_nets`` had put ``sg13g2_buf_1`` cells on the trunk's leaf
nets, the long nets that route-4 found 0.63 pF heavy, so one of them now
drives 0.59 pF alone, and the balance chains behind it arrive 2 ns late.
Hold fell to -3.12 ns for the same reason. The fix is to leave the clock
tree alone in the repair; the script no longer calls ``repair_clock_nets``,
and it now repeats the antenna repair up to three times. The result of
this run is not used.

=======================  ==========  ==========
figure (flow, RCX)       route-4     eco-2
=======================  ==========  ==========
setup, slow              -1.85 ns    -3.04 ns
setup TNS                -22.12 ns   -283.24 ns
hold                     -0.06 ns    -3.12 ns
antenna violations       0           3
=======================  ==========  ==========

Sign-off was not run on this database.
