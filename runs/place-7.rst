place-7: only the read multiplexers held beside the statistics SRAMs
=====================================================================

place-6 held the whole read cone of each statistics SRAM in its channel,
the ``entry_*`` and ``sol_rd_data`` registers included. In route-13's
revision 2 that drew the statistics accumulators after the ``entry_*``
registers: the merge adds ``entry_* + partial_*`` sit beside them, so the
``partial_rr`` registers and the squarer in front of them moved to the west
end of the lower channel, while ``stage4_reference`` stayed 600 um away.
Sign-off read -0.549 ns on that path::

    fail setup/func/slow_1p08V_125C: -0.54934 ns, u_stats.stage4_reference[0]$_DFFE_PP_/Q
      to u_stats.partial_rr[24]$_DFFE_PP_/D; 5 of 12414 endpoints miss

    3.263  u_stats.stage4_reference[0]/Q   (612, 624)
    4.606  _44277_/Y                        (612, 926)
    5.177  place20556/X                     (244, 824)
    5.382  _44279_/Y                        (53, 979)

flow/sram_channels.tcl now holds only the cells on a read-data net that
meets no capture register: a cell of one macro's pin in the first row
beside it, at the pin's x, and a cell on the nets of both facing macros
(four mux2 cells) in the row midway between their pins. The registers and
the rest of the cone are the placer's again.

Results
-------

Run on copies of route-13's floorplans with commit ed7afca's scripts (the
wire estimates of rc-1 included), placement and clock tree at 4 threads,
global route at 4 (revision 1) and 3 (revision 2). Global-route figures are
the stage's own end report (``FLW-0009``), which reads the database with
the estimates::

    SRAM channel: u_stats.u_mem_s0.u_macro   0 capture, 0 input registers,  99 multiplexer cells, 1 rows
    SRAM channel: u_stats.u_mem_s1.u_macro   0 capture, 0 input registers, 119 multiplexer cells, 1 rows
    SRAM channel: 4 multiplexer cells shared by two macros, midway between their pins
    SRAM channel: 1207 cells fixed for global placement

==========================  =================  =================  ==========
figure                      route-12, rev2-4   route-13, rev2-5   place-7
==========================  =================  =================  ==========
rev. 1 global-route setup   -0.421 ns          -0.517 ns          -0.075 ns
rev. 2 global-route setup   -0.918 ns          -0.741 ns          -0.034 ns
rev. 1 wire length          3.54 m             3.69 m             3.56 m
rev. 2 wire length          3.66 m             3.62 m             3.60 m
overflow                    0                  0                  0
==========================  =================  =================  ==========

Worst read-data load of the statistics SRAMs on the global-route database
(sram-report, placement estimates): 14.1 to 15.0 fF on 46 to 49 um on
revision 1 and 15.9 to 16.4 fF on 54 to 56 um on revision 2, with no
read-data net buffered. The banks and the ring read 7 to 21 fF in every
run.

Not run: detailed routing, the repair rounds and sign-off of this
placement. They are the next ``make signoff``.
