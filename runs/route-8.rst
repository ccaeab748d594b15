route-8: three repair rounds with strong drivers, the last one sizing only
==========================================================================

route-8 reruns the eco stage on route-6's router output (``make final``,
8 threads) with the repair of eco-5: strong drivers for every measured
slew or capacitance miss, no new buffer below sg13g2_buf_4, and a third
round that leaves the clock heads alone and only resizes cells. Its first
two rounds ran under flow/eco.tcl before the useful-skew step was added;
that step is inactive in them, so they are what commit 2d1a0aa runs. The
third round is route-9's starting point.

The repair
----------

From the rounds' logs (slack on the slow SPEF, 1.12 times nominal C)::

    round 1: worst slack max -2.530, min -0.186
      ECO clock: 70 balance buffers removed, 4 added
      66 drivers resized, 258 buffered (65 at SRAM outputs)
      repair_timing kept -2.624 ns in the session (route-7's first round: -2.586)
      125 hold buffers; 1,152 nets routed again
    round 2: worst slack max -0.279, min +0.045
      ECO clock: 0 balance buffers removed, 10 added
      4 drivers resized, 28 buffered; -0.136 ns in the session; 162 nets
    round 3: worst slack max -1.107, min +0.013
      ECO clock: heads left as routed
      1 driver resized, 7 buffered; sizing only: -0.187 ns in the session
      (u_solver.product[38]); 2 hold buffers; 41 nets

Both earlier rounds read slack after routing far from their own session's
figure, as route-7's did. The third round's figure held: -0.187 ns in the
session, -0.198 ns once routed and extracted.

Results
-------

OpenSTA on flow/extract.tcl's extraction of 6_final.odb, one corner to a
session; no sign-off run was made of route-8.

==============================  ===================  ===================  ======
check                           limit                route-8              result
==============================  ===================  ===================  ======
setup, slow                     0                    -0.198 ns            FAIL
hold, slow / fast               0                    +0.045 / +0.032 ns   pass
slew and capacitance, slow      Liberty and SDC      no pin over          pass
insertion delay, slow           3.0 ns               2.878 ns             pass
spread of arrivals, slow        0.6 ns               0.586 ns             pass
insertion, spread, typical      3.0 ns, 0.6 ns       1.940, 0.468 ns      pass
insertion, spread, fast         3.0 ns, 0.6 ns       1.382, 0.408 ns      pass
==============================  ===================  ===================  ======

The six failing endpoints are the solver's product registers 25 and 37 to
41, on the multiplier path that route-7 already missed by 0.17 ns. Their
clock arrives 0.27 ns before that of the operand registers, and sizing
alone gained only the statistics unit's paths back.

The spread at slow came to 0.586 ns, against 0.468 ns in route-7. One
cause may be that the resize of new sg13g2_buf_1 and buf_2 cells to buf_4
after repair_timing also caught the balance buffers that the clock
re-balance had just added in the same round, so their heads did not get
the delay that the re-balance planned. This was not measured apart. It is
a weakness of commit 2d1a0aa's flow/eco.tcl, left as it is and listed in
the README.
