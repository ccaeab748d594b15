route-7: route-6 with the clock re-balance in the routed-database repair
========================================================================

route-7 reruns the eco stage on route-6's routed database (``make final``
after commit 49d76a5, 10 threads): the same router output, repaired in two
rounds by flow/eco.tcl with the clock re-balance of flow/eco_clock.tcl, then
the final report and GDS. It is the layout of record.

The repair
----------

From the rounds' logs (slack on the slow SPEF, 1.12 times nominal C)::

    round 1: worst slack max -2.530, min -0.186
      ECO clock: sinks from 2.341 to 3.546 ns, 0.117 ns a buffer,
                 target 2.517 ns set by u_solver.u_cg.u_cell/CLK
      ECO clock: 70 balance buffers removed, 4 added
      31 drivers buffered after repair_design; 1,195 nets routed again; 65 minutes
    round 2: worst slack max -0.258, min +0.043
      ECO clock: sinks from 2.287 to 2.772 ns, 0.120 ns a buffer,
                 target 2.587 ns set by u_solver.u_cg.u_cell/CLK
      ECO clock: 0 balance buffers removed, 15 added
      2 drivers buffered; 238 nets routed again; 15 minutes

The final report and GDS took 21 minutes.

Sign-off
--------

``signoff run signoff/deflicker.toml --record`` on route-7's final database
and GDS, 12 cores, 36 minutes (runs/signoff.csv, the commit that brings
this record in)::

    SIGNOFF OPEN deflicker (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record
    OPEN  electrical   slow: 34 slew pins (worst u_stats.u_mem_s2 A_DIN[37] 1.891 ns,
                       at most 0.595), 20 capacitance pins (wire27212/X 366.6 fF);
                       typical 9 and 6, fast 4 and 2
    OPEN  slack        setup func slow -0.590 ns, 15 of 12,280 endpoints, 3.95 ns in all
    drc   note: the kit's extra rules were not run; density was not checked

Figures recorded: setup -0.590 ns, hold +0.009 ns, power 24.08 mW, 810,010
um2 of cells, 2.95 m of wire. DRC (the kit's main rules), LVS, IR, rtl,
routing, parasitics and the function checks pass. The clocks check, which failed on route-5, passes: clock-pin slew at typical
and the registers on port paths near the mean, at every corner.

The worst setup path (-0.590 ns, 15 endpoints) runs from
``u_stats.partial_r[1]`` through ``fanout27230``, an sg13g2_buf_1 that the
second round's repair_design put in and sized on a net with no parasitics
yet: it drives 332 fF in 1.74 ns. The second round measured slack at
-0.258 ns before its own edits, and nothing measured them afterwards. The
slew and capacitance failures are on the same kind of net, and at the SRAM
data inputs of ``u_stats.u_mem_s1`` and ``u_mem_s2``.

The project's own checks
------------------------

On flow/extract.tcl's extraction of 6_final.odb (slow SPEF equal to
sign-off's), one corner to a session:

==============================  ===================  ====================  ======
check                           limit                route-7               result
==============================  ===================  ====================  ======
insertion delay, slow           3.0 ns               2.755 ns              pass
spread of arrivals, slow        0.6 ns               0.468 ns              pass
insertion, spread, typical      3.0 ns, 0.6 ns       1.824, 0.346 ns       pass
insertion, spread, fast         3.0 ns, 0.6 ns       1.285, 0.303 ns       pass
utilization                     50%                  49.58%                pass
standard cells                                       52,075, 807,609 um2
hold and delay cells                                 1,219 (829 at SRAMs)
SRAM input hold, slow           0                    +0.009 ns             pass
SRAM read (A_DOUT) setup, slow  0                    +0.107 ns             pass
idle power                      15% of full load     11.0%                 pass
setup, slow (OpenSTA)           0                    -0.590 ns             FAIL
hold, slow / typical / fast     0                    +0.009 / +0.061 /     pass
                                                     +0.060 ns
==============================  ===================  ====================  ======

The design report's fast-corner lines read the slow SPEF and are not used
here; the fast hold figure comes from OpenSTA on the fast SPEF.

=============================  ==========  ==========  ==========
figure                         route-5     route-6     route-7
=============================  ==========  ==========  ==========
setup, slow                    -1.063 ns   -0.250 ns   -0.590 ns
hold, worst                    -0.017 ns   +0.021 ns   +0.009 ns
insertion delay, slow          3.139 ns    3.374 ns    2.755 ns
spread, slow                   0.929 ns    1.160 ns    0.468 ns
utilization                    50.46%      49.59%      49.58%
=============================  ==========  ==========  ==========

route-5's clock figures were read on the flow's nominal extraction, the
others on the slow SPEF; route-5's setup and hold are sign-off's.
