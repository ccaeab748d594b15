route-9: the last repair round with useful skew
===============================================

route-9 reran route-8's third repair round on route-8's second-round
database, with the useful-skew step of flow/eco_skew.tcl, then the final
report and GDS (6 and 8 threads, in a separate build folder, then copied
into the main build). Its first final read a stale 5_route.odb, because the
step overwrote the repair's output name; that final was discarded, the
round's database was taken under its right name, and the step was fixed in
commit 7f96592 without a change to what it does.

The round
---------

::

    worst slack max -1.107, min +0.013
    ECO clock: heads left as routed
    1 driver resized, 7 buffered; sizing only: -0.187 ns (u_solver.product[38])
    ECO skew: u_solver.product[38]$_DFFE_PP_, 3 buffers, setup 0.079 ns, hold 0.119 ns, launch 3.799 ns
    ECO skew: u_solver.product[39]$_DFFE_PP_, 3 buffers, setup 0.110 ns, hold 0.143 ns, launch 3.874 ns
    ECO skew: u_solver.product[25]$_DFFE_PP_, 2 buffers, setup 0.041 ns, hold 0.132 ns, launch 1.375 ns
    ECO skew: u_solver.product[41]$_DFFE_PP_, 2 buffers, setup 0.041 ns, hold 0.122 ns, launch 4.585 ns
    ECO skew: u_solver.product[40]$_DFFE_PP_, 2 buffers, setup 0.091 ns, hold 0.234 ns, launch 4.337 ns
    ECO skew: u_solver.product[37]$_DFFE_PP_, 2 buffers, setup 0.119 ns, hold 0.119 ns, launch 3.622 ns
    ECO skew: 14 clock buffers
    2 hold buffers; 58 nets routed again

The product registers' clock came 0.27 ns before that of the operand
registers that launch the multiplier's paths. Two or three sg13g2_buf_2
cells at each clock pin gained 0.17 to 0.27 ns of setup at slow, and the
registers' own launch paths had more than 1.3 ns to spare.

Sign-off
--------

``signoff run signoff/deflicker.toml --record`` on route-9's final database
and GDS, 12 cores, 29 minutes::

    SIGNOFF FAIL deflicker (not signed off): 27 passed; failed: slack;
    open: electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  slack       30 of 31 items passed
          fail pending/*: nothing fails under the pending row deflicker:slack: remove the row
    OPEN  electrical  17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
          u_params.u_bank_o2.u_macro/A_DOUT[43] 64.73 fF (at most 64)
    PASS  drc, lvs, ir, clocks, routing, antenna, gatesim, equiv, ...

Figures recorded: setup +0.016 ns, hold +0.032 ns, power 24.17 mW, 816,910
um2 of cells, 2.95 m of wire. Every timing item passes; the slack check
fails only because its pending row now holds nothing. One SRAM output is
0.73 fF over its 64 fF, which route-10 takes up.

The project's own checks
------------------------

On flow/extract.tcl's extraction of 6_final.odb, one corner to a session:

==============================  ===================  ====================  ======
check                           limit                route-9               result
==============================  ===================  ====================  ======
setup, slow (OpenSTA)           0                    +0.016 ns             pass
hold, slow / fast               0                    +0.045 / +0.032 ns    pass
insertion delay, slow           3.0 ns               2.878 ns              pass
spread of arrivals, slow        0.6 ns               0.586 ns              pass
insertion, spread, typical      3.0 ns, 0.6 ns       1.940, 0.468 ns       pass
insertion, spread, fast         3.0 ns, 0.6 ns       1.382, 0.408 ns       pass
utilization                     50%                  49.74%                pass
standard cells                                       52,261, 814,500 um2
hold and delay cells                                 1,252 (836 at SRAMs)
SRAM input hold, slow           0                    +0.045 ns             pass
SRAM read (A_DOUT) setup, slow  0                    +0.127 ns             pass
idle power                      15% of full load     11.1%                 pass
==============================  ===================  ====================  ======

The clock figures equal route-8's: the skewed registers' arrivals stay
inside the range of the others.
