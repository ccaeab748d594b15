route-4: the fixed outline routed, and a complete sign-off run
==============================================================

route-4 is cts-3's database (commit d194843's RTL, the scripts of commit
d846f2f, before the clock fanout split) on the fixed outline of 2,886.24 x
1,443.96 um, taken through global routing, detailed routing, the flow's
antenna loop, fill, the final report and GDS. Sign-off was run in full on it,
from a checkout whose RTL, constraints and sign-off files equal that
commit's.

Routing
-------

Global routing converged with no overflow. After its repair the flow read
-0.264 ns setup (the parameter store's read multiplexer) and -0.220 ns hold
at the SRAM inputs; the repair added 711 hold buffers at the tree step and
1 at global routing. The first detailed routing took 64 minutes to 0
violations. The antenna loop then found 94, 10 and 1 violations and routed
three more times (179 diodes), so detailed routing took 98 minutes in all::

    [INFO GRT-0012] Found 94 antenna violations.
    [INFO GRT-0015] Inserted 157 diodes.
    ...
    Elapsed time: 1:38:17[h:]min:sec. CPU time: user 26679.40 sys 115.41 (454%).

With extracted parasitics the flow's final report read -1.85 ns::

    _42115_/Y (sg13g2_nand2_1)   cap 0.30 pF, slew 2.77 ns, delay 2.36 ns
    _42116_/Y (sg13g2_nand3_1)   cap 0.17 pF, slew 1.63 ns, delay 2.19 ns
    Endpoint: u_params.cor_rdata_bot[27]$_DFF_P_

This is the failure of route-2 again, smaller: the select and data nets of
the read multiplexer run across the bank array on single-drive gates. The
fix is in the RTL (commit c117cc0): each pin channel selects and registers
its even and odd word, and only four registered words cross the array.

Sign-off
--------

``signoff run signoff/deflicker.toml --record`` in full, with patience 4.
The verdict lines::

    PASS  lock, design, size, bench, coverage, structure, equiv, crossings, antenna,
          placement, parasitics, grid, corners, exceptions, constrained, sdc, macros,
          power, gatesim, mutants, routing, ir, lvs
    OPEN  electrical   slow: 235 slew pins (worst _42111_/B 4.429 ns, at most 2.507),
                       106 capacitance pins (worst place20373/X 602.6 fF, at most 300),
                       8 fanout pins (the tree builder's root buffers, 16 for 8)
    OPEN  slack        setup func slow -2.815 ns, 133 of 11,730 endpoints
                       (u_params.tag_odd_bank to u_params.cor_rdata_bot)
                       hold func slow -0.089 ns, typ -0.034 ns, fast -0.022 ns
                       (u_params bank channel data registers to A_DIN)
    OPEN  clocks       slew at typical 157.5 ps (at most 150) at 6 of 5,217 pins
                       (u_correct.u_input registers, a 750 um leaf net on sg13g2_buf_4)
    OPEN  rtl          96 of 5,315 registers differ (u_control.counter, as in route-2)
    DRC                see below

LVS is clean with the SRAMs as black boxes. The rtl failure is the unpacked
counter array, which synthesis stores as two 128-bit words, so that
``counter[0][32]`` of the netlist is ``counter[1][0]`` of the RTL. Commit
c117cc0 writes the counters as separate registers.

The project's own checks
------------------------

==============================  ===================  ====================  ======
check                           limit                route-4               result
==============================  ===================  ====================  ======
insertion delay, slow           3.0 ns               3.121 ns              FAIL
spread of arrivals, slow        0.6 ns               0.912 ns              FAIL
insertion, spread, fast         3.0 ns, 0.6 ns       1.541, 0.543 ns       pass
utilization                     50%                  49.84%                pass
standard-cell area                                   774,841 um2
hold and delay cells                                 1,052 (875 at SRAMs)
SRAM input hold, slow / fast    0                    -0.054 / -0.042 ns    FAIL
SRAM read (A_DOUT) setup, slow  0                    -0.475 ns             FAIL
idle power                      15% of full load     10.9%                 pass
scan shift, 8 chains            every bit            909 cycles            pass
four-state reset                no unknown output    455 cycles            pass
==============================  ===================  ====================  ======

The clock report reads the routed design with the flow's extracted
parasitics. At the tree step (cts-3) the same tree read 2.625 ns and 0.372
ns. The latest sinks are the SRAM clock pins behind chains of up to eleven
``sg13g2_buf_1`` balance buffers, and the earliest are solver registers. The
nets from the trunk's leaf buffers to the unit heads run to gates inside the
bank array's channels: one read 0.63 pF routed against 0.19 pF at the
placement estimate, and the first balance buffer behind it took 0.64 to
0.70 ns instead of about 0.1 ns. The balance targets were therefore set on
delays that the routed tree does not have. A distribution buffered every
200 um was tried at the tree step of the next run: the heads' inputs came
0.4 ns later and the latest head reached 3.23 ns, so it was dropped.

Figures
-------

=============================  =========  ==========
figure                         cts-3      route-4
=============================  =========  ==========
setup, func slow (sign-off)    +0.002     -2.815 ns
hold, func (sign-off, worst)   +0.031     -0.089 ns
standard-cell area, um2        n/a        774,841
cells                          n/a        51,098
detailed-route violations      n/a        0
=============================  =========  ==========

Not checked in this run: the ECO stage (run eco-2 took this database), and
the idle-power figure rests on the typical SRAM views.
