grt-1: a second repair at the end of global routing
===================================================

Revision 1 of route-13 failed sign-off on six pins over the slew limit. The
nets behind them start at weak drivers that global routing had left over
their capacitance limit. One of them, ``_40646_`` (``sg13g2_o21ai_1``),
sits in the full channel between banks O2 and E2 and drove about 300 um of
wire to a buffer that repair_design had placed. Each of the three routed
repair rounds buffered it at its own pin, and each time the legaliser put
the ``sg13g2_buf_8`` about 245 um away, below bank O2, because every
unchanged cell is locked in those rounds::

    5_route_eco_input   _40646_ (1813.9, 672.8) drives wire26186 (2121.6, 631.3)
    5_route_eco_round1  _40646_ (1813.9, 672.8) drives strong_buffer26727 (1818.7, 430.9)
    5_route_eco_round3  _40646_ (1813.9, 672.8) drives strong_buffer26869 (1826.9, 423.4)
    ECO recheck: strong_buffer26869/A, slew 3.598 ns

The stock global-route step runs repair_design before repair_timing, and
repair_timing's moves and the incremental route after them leave drivers
over their limits again. flow/post_grt.tcl now runs repair_design and
repair_timing once more at the end of the step, with detailed placement and
an incremental route after each, while the placement is still free, and
then the antenna repair as before. It prints the violators before and
after.

The first trial ran repair_design alone. It also buffers the nets that
repair_timing had left over the fanout limit of 8 (5 on revision 1, 10 on
revision 2), and revision 2's setup fell from -0.034 to -0.631 ns. The
second trial repairs timing after it, as the stock step does.

Results
-------

Global route only, on copies of place-7's clock-tree databases with commit
ed7afca's scripts and flow/post_grt.tcl as commit baf34f6 has it, 6
threads each. Figures are the hook's own lines, with the wire estimates of
flow/rc.tcl::

    Post global route before: violations slew 6 capacitance 4
    Post global route after the second repair_timing: violations slew 2 capacitance 0
    worst slack max -0.042

=====================================  ==============  ==============
figure                                 revision 1      revision 2
=====================================  ==============  ==============
setup before the hook                  -0.075 ns       -0.034 ns
setup after repair_design alone        -0.075 ns       -0.631 ns
setup after the second repair_timing   -0.042 ns       +0.002 ns
hold after the hook                    +0.030 ns       +0.030 ns
slew / capacitance violations before   6 / 4           10 / 1
slew / capacitance violations after    2 / 0           10 / 1
=====================================  ==============  ==============

Revision 1's two remaining pins are bank E0's ``A_DIN[28]`` and
``A_DIN[60]``. Revision 2's ten are on the parameter store's channel
address nets into the banks (``gen_channel[*].address[5]``, bank O0's
``A_REN``), where the new fanout buffer is itself over its limit once
routed. The routed repair rounds fixed nets of this kind in route-13.

Not run in this trial: detailed routing, the repair rounds and sign-off.
The whole flow with this hook is the next ``make signoff``.
