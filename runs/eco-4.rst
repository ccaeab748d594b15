eco-4: the routed-database repair with sign-off's extraction and a clock re-balance
===================================================================================

eco-4 tried the new repair round on route-5's repaired database (its
``5_route.odb``), in a scratch build folder, before it went into the flow.
One round, 4 threads: flow/extract.tcl with the technology LEF's via
resistances and the corners' capacitance margins, then flow/eco.tcl with
the clock re-balance (flow/eco_clock.tcl), the clock-pin buffers, the slew
limit of 1.5 ns and the buffers beside drivers that repair_design could not
mend. A round of the old script on the same input, with only the new
extraction, came first; its figures are in the second column.

What the round read and did, from its log::

    worst slack max -1.063                       (sign-off's figure for route-5)
    ECO clock: sinks from 2.392 to 3.420 ns, 0.115 ns a buffer,
               target 2.494 ns set by u_solver.u_cg.u_cell/CLK
    ECO clock: 117 balance buffers removed, 0 added
    ECO: clock pin ... buffered                  (13 pins, slew 0.159 to 0.263 ns)
    repair_design: 161 resized, 90 buffers in 405 nets; 21 drivers buffered after it

Every head had 4 to 16 balance buffers in front of it after routing. The
heads' middles ran from 2.47 to 3.34 ns, so the latest heads could lose up
to 7 buffers; the floor was set by the solver's gate, whose own registers
spread over 0.40 ns.

Measured on a new extraction of the result (flow/extract.tcl, slow and fast
SPEFs as sign-off builds them), with the project's clock report and OpenSTA:

=============================  ===================  ===================  ===================
figure                         route-5 (input)      old round, new RCX   eco-4
=============================  ===================  ===================  ===================
setup, slow                    -1.063 ns            -0.817 ns            -0.200 ns
setup TNS, slow                -9.44 ns             -2.87 ns             -1.04 ns
hold, slow                     n/a                  +0.032 ns            +0.175 ns
insertion delay, slow          3.139 ns (nominal)   n/a                  2.787 ns
spread of arrivals, slow       0.929 ns (nominal)   n/a                  0.578 ns
insertion, spread, fast        1.600, 0.492 ns      n/a                  1.331, 0.349 ns
=============================  ===================  ===================  ===================

route-5's clock figures in the first column were read on the flow's nominal
extraction; the others on the slow SPEF with 1.12 times the capacitance.
The clock re-balance went into flow/eco.tcl for route-7. Sign-off was not
run on this database.
